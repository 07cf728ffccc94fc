# Rows around the macros

# Drop the row pieces left in the bank-pair gaps and beside the SRAM rows'
# ends. They hold no logic, and their rails would reach only one of the
# TopMetal1 supplies, which leaves the power grid unrepairable.
cut_rows -row_min_width 50
