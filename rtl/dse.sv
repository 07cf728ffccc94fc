// Displacement and strain estimator top

module dse #(
    parameter int FIR_TAPS = 16
) (
    input  logic        clk_dsp,
    input  logic        hclk,
    input  logic        rst_dsp_n,
    input  logic        hresetn,

    input  logic        rf0_valid,
    input  logic [15:0] rf0_data,
    input  logic        rf0_first,
    input  logic        rf1_valid,
    input  logic [15:0] rf1_data,
    input  logic        rf1_first,

    input  logic        ref0_valid,
    output logic        ref0_ready,
    input  logic [31:0] ref0_data,
    input  logic        ref0_first,
    input  logic        ref1_valid,
    output logic        ref1_ready,
    input  logic [31:0] ref1_data,
    input  logic        ref1_first,

    output logic        wb0_valid,
    output logic        wb0_first,
    output logic [31:0] wb0_data,
    output logic        wb1_valid,
    output logic        wb1_first,
    output logic [31:0] wb1_data,

    output logic        res0_valid,
    output logic        res0_first,
    output logic [15:0] res0_displacement,
    output logic [15:0] res0_strain,
    output logic [7:0]  res0_quality,
    output logic        res0_spare,
    output logic        res1_valid,
    output logic        res1_first,
    output logic [15:0] res1_displacement,
    output logic [15:0] res1_strain,
    output logic [7:0]  res1_quality,
    output logic        res1_spare,

    input  logic        hsel,
    input  logic [11:0] haddr,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic [31:0] hrdata,
    output logic        hresp,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Reset synchronizers
    logic dsp_rst_n;
    logic ahb_rst_n;

    reset_sync u_reset_sync_dsp (
        .clk      (clk_dsp),
        .rst_n_in (rst_dsp_n),
        .test_mode(test_mode),
        .rst_n_out(dsp_rst_n)
    );

    reset_sync u_reset_sync_ahb (
        .clk      (hclk),
        .rst_n_in (hresetn),
        .test_mode(test_mode),
        .rst_n_out(ahb_rst_n)
    );

    // Reset the hclk side of the apply handshake from either pin. A clk_dsp
    // reset must clear it at once, so that no capture or completion follows,
    // and a pending apply then starts again once both sides are out of reset.
    logic handshake_rst_n;

    reset_sync u_reset_sync_handshake (
        .clk      (hclk),
        .rst_n_in (hresetn && rst_dsp_n),
        .test_mode(test_mode),
        .rst_n_out(handshake_rst_n)
    );

    // Registers and shadow
    logic                   reg_enable;
    logic [15:0]            reg_nco_freq;
    logic [7:0]             reg_line_windows_m1;
    logic [7:0]             reg_quality_threshold;
    logic [15:0]            reg_alias_threshold;
    logic [FIR_TAPS*16-1:0] reg_coef;
    logic                   apply_pending;
    logic                   status_load;
    logic                   status_shadow_valid;
    logic [5:0]             status_flags;
    logic                   shadow_valid;
    logic                   cfg_enable;
    logic [15:0]            cfg_nco_freq;
    logic [FIR_TAPS*16-1:0] cfg_coef;
    logic [7:0]             cfg_line_windows_m1;
    logic [7:0]             cfg_quality_threshold;
    logic [15:0]            cfg_alias_threshold;
    logic                   cfg_update;
    logic [1:0]             rate_error;
    logic [1:0]             underrun;
    logic [1:0]             ref_error;

    ahb_regs #(
        .FIR_TAPS(FIR_TAPS)
    ) u_ahb_regs (
        .hclk                 (hclk),
        .hrst_n               (ahb_rst_n),
        .test_mode            (test_mode),
        .hsel                 (hsel),
        .haddr                (haddr),
        .htrans               (htrans),
        .hwrite               (hwrite),
        .hsize                (hsize),
        .hwdata               (hwdata),
        .hready               (hready),
        .hreadyout            (hreadyout),
        .hrdata               (hrdata),
        .hresp                (hresp),
        .reg_enable           (reg_enable),
        .reg_nco_freq         (reg_nco_freq),
        .reg_line_windows_m1  (reg_line_windows_m1),
        .reg_quality_threshold(reg_quality_threshold),
        .reg_alias_threshold  (reg_alias_threshold),
        .reg_coef             (reg_coef),
        .apply_pending        (apply_pending),
        .status_load          (status_load),
        .status_shadow_valid  (status_shadow_valid),
        .status_flags         (status_flags)
    );

    config_sync #(
        .FIR_TAPS(FIR_TAPS)
    ) u_config_sync (
        .hclk                 (hclk),
        .hrst_n               (ahb_rst_n),
        .handshake_rst_n      (handshake_rst_n),
        .reg_enable           (reg_enable),
        .reg_nco_freq         (reg_nco_freq),
        .reg_line_windows_m1  (reg_line_windows_m1),
        .reg_quality_threshold(reg_quality_threshold),
        .reg_alias_threshold  (reg_alias_threshold),
        .reg_coef             (reg_coef),
        .apply_pending        (apply_pending),
        .status_load          (status_load),
        .status_shadow_valid  (status_shadow_valid),
        .status_flags         (status_flags),
        .clk                  (clk_dsp),
        .rst_n                (dsp_rst_n),
        .hresetn_raw          (hresetn),
        .test_mode            (test_mode),
        .shadow_valid         (shadow_valid),
        .cfg_enable           (cfg_enable),
        .cfg_nco_freq         (cfg_nco_freq),
        .cfg_coef             (cfg_coef),
        .cfg_line_windows_m1  (cfg_line_windows_m1),
        .cfg_quality_threshold(cfg_quality_threshold),
        .cfg_alias_threshold  (cfg_alias_threshold),
        .cfg_update           (cfg_update),
        .rate_error           (rate_error),
        .underrun             (underrun),
        .ref_error            (ref_error)
    );

    // Lane 0 front end
    logic        smp_valid_0;
    logic [15:0] smp_data_0;
    logic        smp_first_0;
    logic        fe_load_0;
    logic        line_start_0;
    logic        line_skip_0;
    logic [7:0]  line_windows_m1_0;
    logic [7:0]  line_quality_threshold_0;
    logic [15:0] line_alias_threshold_0;
    logic [15:0] line_nco_freq_0;
    logic        window_close_0;
    logic        line_end_0;
    logic [8:0]  line_window_count_0;
    logic        lane_idle_0;
    logic        mix_valid_0;
    logic [15:0] mix_i_0;
    logic [15:0] mix_q_0;
    logic        mix_first_0;
    logic        bb_valid_0;
    logic [31:0] bb_data_0;
    logic        bb_first_0;
    logic        recip_valid_0;
    logic [14:0] recip_0;
    logic [7:0]  recip_window_0;
    logic [35:0] energy_0;

    rf_front u_rf_front0 (
        .clk                   (clk_dsp),
        .rst_n                 (dsp_rst_n),
        .test_mode             (test_mode),
        .rf_valid              (rf0_valid),
        .rf_data               (rf0_data),
        .rf_first              (rf0_first),
        .shadow_valid          (shadow_valid),
        .cfg_enable            (cfg_enable),
        .cfg_nco_freq          (cfg_nco_freq),
        .cfg_line_windows_m1   (cfg_line_windows_m1),
        .cfg_quality_threshold (cfg_quality_threshold),
        .cfg_alias_threshold   (cfg_alias_threshold),
        .cfg_update            (cfg_update),
        .smp_valid             (smp_valid_0),
        .smp_data              (smp_data_0),
        .smp_first             (smp_first_0),
        .fe_load               (fe_load_0),
        .line_start            (line_start_0),
        .line_skip             (line_skip_0),
        .line_windows_m1       (line_windows_m1_0),
        .line_quality_threshold(line_quality_threshold_0),
        .line_alias_threshold  (line_alias_threshold_0),
        .line_nco_freq         (line_nco_freq_0),
        .window_close          (window_close_0),
        .line_end              (line_end_0),
        .line_window_count     (line_window_count_0),
        .rate_error            (rate_error[0]),
        .lane_idle             (lane_idle_0)
    );

    nco_mixer u_nco_mixer0 (
        .clk         (clk_dsp),
        .rst_n       (dsp_rst_n),
        .test_mode   (test_mode),
        .fe_load     (fe_load_0),
        .cfg_nco_freq(cfg_nco_freq),
        .smp_valid   (smp_valid_0),
        .smp_data    (smp_data_0),
        .smp_first   (smp_first_0),
        .mix_valid   (mix_valid_0),
        .mix_i       (mix_i_0),
        .mix_q       (mix_q_0),
        .mix_first   (mix_first_0)
    );

    decimator #(
        .FIR_TAPS(FIR_TAPS)
    ) u_decimator0 (
        .clk      (clk_dsp),
        .rst_n    (dsp_rst_n),
        .test_mode(test_mode),
        .fe_load  (fe_load_0),
        .cfg_coef (cfg_coef),
        .mix_valid(mix_valid_0),
        .mix_i    (mix_i_0),
        .mix_q    (mix_q_0),
        .mix_first(mix_first_0),
        .bb_valid (bb_valid_0),
        .bb_data  (bb_data_0),
        .bb_first (bb_first_0)
    );

    cf_estimator u_cf_estimator0 (
        .clk          (clk_dsp),
        .rst_n        (dsp_rst_n),
        .test_mode    (test_mode),
        .line_start   (line_start_0),
        .line_nco_freq(line_nco_freq_0),
        .bb_valid     (bb_valid_0),
        .bb_data      (bb_data_0),
        .bb_first     (bb_first_0),
        .recip_valid  (recip_valid_0),
        .recip        (recip_0),
        .recip_window (recip_window_0),
        .energy       (energy_0)
    );

    // Lane 0 buffers
    logic        read_start_0;
    logic [8:0]  read_cur_start_0;
    logic [8:0]  read_ref_start_0;
    logic [31:0] cur_bank0_data_0;
    logic [31:0] cur_bank1_data_0;
    logic [31:0] ref_bank0_data_0;
    logic [31:0] ref_bank1_data_0;
    logic        window_ready_0;
    logic        window_underrun_0;
    logic [8:0]  window_cur_start_0;
    logic [8:0]  window_ref_start_0;
    logic [11:0] window_release_0;
    logic        release_valid_0;
    logic [11:0] release_pointer_0;

    buffer_ctrl u_buffer_ctrl0 (
        .clk             (clk_dsp),
        .rst_n           (dsp_rst_n),
        .test_mode       (test_mode),
        .bb_valid        (bb_valid_0),
        .bb_data         (bb_data_0),
        .bb_first        (bb_first_0),
        .line_start      (line_start_0),
        .line_skip       (line_skip_0),
        .line_end        (line_end_0),
        .line_windows_m1 (line_windows_m1_0),
        .window_close    (window_close_0),
        .ref_valid       (ref0_valid),
        .ref_data        (ref0_data),
        .ref_first       (ref0_first),
        .ref_ready       (ref0_ready),
        .wb_valid        (wb0_valid),
        .wb_first        (wb0_first),
        .wb_data         (wb0_data),
        .underrun        (underrun[0]),
        .ref_error       (ref_error[0]),
        .read_start      (read_start_0),
        .read_cur_start  (read_cur_start_0),
        .read_ref_start  (read_ref_start_0),
        .cur_bank0_data  (cur_bank0_data_0),
        .cur_bank1_data  (cur_bank1_data_0),
        .ref_bank0_data  (ref_bank0_data_0),
        .ref_bank1_data  (ref_bank1_data_0),
        .window_ready    (window_ready_0),
        .window_underrun (window_underrun_0),
        .window_cur_start(window_cur_start_0),
        .window_ref_start(window_ref_start_0),
        .window_release  (window_release_0),
        .release_valid   (release_valid_0),
        .release_pointer (release_pointer_0)
    );

    // Lane 0 seeds
    logic       seed_read_0;
    logic [7:0] seed_read_index_0;
    logic [3:0] seed_read_epoch_0;
    logic [6:0] seed_offset_0;
    logic [7:0] seed_quality_0;
    logic       seed_valid_0;
    logic       seed_busy_0;
    logic       seed_write_0;
    logic [7:0] seed_write_index_0;
    logic [6:0] seed_write_offset_0;
    logic [7:0] seed_write_quality_0;
    logic [3:0] seed_write_epoch_0;
    logic       seed_write_completes_0;

    seed_store u_seed_store0 (
        .clk            (clk_dsp),
        .rst_n          (dsp_rst_n),
        .test_mode      (test_mode),
        .read_request   (seed_read_0),
        .read_index     (seed_read_index_0),
        .read_epoch     (seed_read_epoch_0),
        .seed_offset    (seed_offset_0),
        .seed_quality   (seed_quality_0),
        .seed_valid     (seed_valid_0),
        .seed_busy      (seed_busy_0),
        .write_request  (seed_write_0),
        .write_index    (seed_write_index_0),
        .write_offset   (seed_write_offset_0),
        .write_quality  (seed_write_quality_0),
        .write_epoch    (seed_write_epoch_0),
        .write_completes(seed_write_completes_0)
    );

    // Lane 0 results
    logic        result_valid_0;
    logic [15:0] result_displacement_0;
    logic [7:0]  result_quality_0;
    logic        result_spare_0;
    logic        result_first_0;
    logic [7:0]  result_window_0;

    strain_fitter u_strain_fitter0 (
        .clk                (clk_dsp),
        .rst_n              (dsp_rst_n),
        .test_mode          (test_mode),
        .window_close       (window_close_0),
        .line_end           (line_end_0),
        .line_window_count  (line_window_count_0),
        .result_valid       (result_valid_0),
        .result_displacement(result_displacement_0),
        .result_quality     (result_quality_0),
        .result_spare       (result_spare_0),
        .result_first       (result_first_0),
        .result_window      (result_window_0),
        .res_valid          (res0_valid),
        .res_first          (res0_first),
        .res_displacement   (res0_displacement),
        .res_strain         (res0_strain),
        .res_quality        (res0_quality),
        .res_spare          (res0_spare)
    );

    // Lane 1 front end
    logic        smp_valid_1;
    logic [15:0] smp_data_1;
    logic        smp_first_1;
    logic        fe_load_1;
    logic        line_start_1;
    logic        line_skip_1;
    logic [7:0]  line_windows_m1_1;
    logic [7:0]  line_quality_threshold_1;
    logic [15:0] line_alias_threshold_1;
    logic [15:0] line_nco_freq_1;
    logic        window_close_1;
    logic        line_end_1;
    logic [8:0]  line_window_count_1;
    logic        lane_idle_1;
    logic        mix_valid_1;
    logic [15:0] mix_i_1;
    logic [15:0] mix_q_1;
    logic        mix_first_1;
    logic        bb_valid_1;
    logic [31:0] bb_data_1;
    logic        bb_first_1;
    logic        recip_valid_1;
    logic [14:0] recip_1;
    logic [7:0]  recip_window_1;
    logic [35:0] energy_1;

    rf_front u_rf_front1 (
        .clk                   (clk_dsp),
        .rst_n                 (dsp_rst_n),
        .test_mode             (test_mode),
        .rf_valid              (rf1_valid),
        .rf_data               (rf1_data),
        .rf_first              (rf1_first),
        .shadow_valid          (shadow_valid),
        .cfg_enable            (cfg_enable),
        .cfg_nco_freq          (cfg_nco_freq),
        .cfg_line_windows_m1   (cfg_line_windows_m1),
        .cfg_quality_threshold (cfg_quality_threshold),
        .cfg_alias_threshold   (cfg_alias_threshold),
        .cfg_update            (cfg_update),
        .smp_valid             (smp_valid_1),
        .smp_data              (smp_data_1),
        .smp_first             (smp_first_1),
        .fe_load               (fe_load_1),
        .line_start            (line_start_1),
        .line_skip             (line_skip_1),
        .line_windows_m1       (line_windows_m1_1),
        .line_quality_threshold(line_quality_threshold_1),
        .line_alias_threshold  (line_alias_threshold_1),
        .line_nco_freq         (line_nco_freq_1),
        .window_close          (window_close_1),
        .line_end              (line_end_1),
        .line_window_count     (line_window_count_1),
        .rate_error            (rate_error[1]),
        .lane_idle             (lane_idle_1)
    );

    nco_mixer u_nco_mixer1 (
        .clk         (clk_dsp),
        .rst_n       (dsp_rst_n),
        .test_mode   (test_mode),
        .fe_load     (fe_load_1),
        .cfg_nco_freq(cfg_nco_freq),
        .smp_valid   (smp_valid_1),
        .smp_data    (smp_data_1),
        .smp_first   (smp_first_1),
        .mix_valid   (mix_valid_1),
        .mix_i       (mix_i_1),
        .mix_q       (mix_q_1),
        .mix_first   (mix_first_1)
    );

    decimator #(
        .FIR_TAPS(FIR_TAPS)
    ) u_decimator1 (
        .clk      (clk_dsp),
        .rst_n    (dsp_rst_n),
        .test_mode(test_mode),
        .fe_load  (fe_load_1),
        .cfg_coef (cfg_coef),
        .mix_valid(mix_valid_1),
        .mix_i    (mix_i_1),
        .mix_q    (mix_q_1),
        .mix_first(mix_first_1),
        .bb_valid (bb_valid_1),
        .bb_data  (bb_data_1),
        .bb_first (bb_first_1)
    );

    cf_estimator u_cf_estimator1 (
        .clk          (clk_dsp),
        .rst_n        (dsp_rst_n),
        .test_mode    (test_mode),
        .line_start   (line_start_1),
        .line_nco_freq(line_nco_freq_1),
        .bb_valid     (bb_valid_1),
        .bb_data      (bb_data_1),
        .bb_first     (bb_first_1),
        .recip_valid  (recip_valid_1),
        .recip        (recip_1),
        .recip_window (recip_window_1),
        .energy       (energy_1)
    );

    // Lane 1 buffers
    logic        read_start_1;
    logic [8:0]  read_cur_start_1;
    logic [8:0]  read_ref_start_1;
    logic [31:0] cur_bank0_data_1;
    logic [31:0] cur_bank1_data_1;
    logic [31:0] ref_bank0_data_1;
    logic [31:0] ref_bank1_data_1;
    logic        window_ready_1;
    logic        window_underrun_1;
    logic [8:0]  window_cur_start_1;
    logic [8:0]  window_ref_start_1;
    logic [11:0] window_release_1;
    logic        release_valid_1;
    logic [11:0] release_pointer_1;

    buffer_ctrl u_buffer_ctrl1 (
        .clk             (clk_dsp),
        .rst_n           (dsp_rst_n),
        .test_mode       (test_mode),
        .bb_valid        (bb_valid_1),
        .bb_data         (bb_data_1),
        .bb_first        (bb_first_1),
        .line_start      (line_start_1),
        .line_skip       (line_skip_1),
        .line_end        (line_end_1),
        .line_windows_m1 (line_windows_m1_1),
        .window_close    (window_close_1),
        .ref_valid       (ref1_valid),
        .ref_data        (ref1_data),
        .ref_first       (ref1_first),
        .ref_ready       (ref1_ready),
        .wb_valid        (wb1_valid),
        .wb_first        (wb1_first),
        .wb_data         (wb1_data),
        .underrun        (underrun[1]),
        .ref_error       (ref_error[1]),
        .read_start      (read_start_1),
        .read_cur_start  (read_cur_start_1),
        .read_ref_start  (read_ref_start_1),
        .cur_bank0_data  (cur_bank0_data_1),
        .cur_bank1_data  (cur_bank1_data_1),
        .ref_bank0_data  (ref_bank0_data_1),
        .ref_bank1_data  (ref_bank1_data_1),
        .window_ready    (window_ready_1),
        .window_underrun (window_underrun_1),
        .window_cur_start(window_cur_start_1),
        .window_ref_start(window_ref_start_1),
        .window_release  (window_release_1),
        .release_valid   (release_valid_1),
        .release_pointer (release_pointer_1)
    );

    // Lane 1 seeds
    logic       seed_read_1;
    logic [7:0] seed_read_index_1;
    logic [3:0] seed_read_epoch_1;
    logic [6:0] seed_offset_1;
    logic [7:0] seed_quality_1;
    logic       seed_valid_1;
    logic       seed_busy_1;
    logic       seed_write_1;
    logic [7:0] seed_write_index_1;
    logic [6:0] seed_write_offset_1;
    logic [7:0] seed_write_quality_1;
    logic [3:0] seed_write_epoch_1;
    logic       seed_write_completes_1;

    seed_store u_seed_store1 (
        .clk            (clk_dsp),
        .rst_n          (dsp_rst_n),
        .test_mode      (test_mode),
        .read_request   (seed_read_1),
        .read_index     (seed_read_index_1),
        .read_epoch     (seed_read_epoch_1),
        .seed_offset    (seed_offset_1),
        .seed_quality   (seed_quality_1),
        .seed_valid     (seed_valid_1),
        .seed_busy      (seed_busy_1),
        .write_request  (seed_write_1),
        .write_index    (seed_write_index_1),
        .write_offset   (seed_write_offset_1),
        .write_quality  (seed_write_quality_1),
        .write_epoch    (seed_write_epoch_1),
        .write_completes(seed_write_completes_1)
    );

    // Lane 1 results
    logic        result_valid_1;
    logic [15:0] result_displacement_1;
    logic [7:0]  result_quality_1;
    logic        result_spare_1;
    logic        result_first_1;
    logic [7:0]  result_window_1;

    strain_fitter u_strain_fitter1 (
        .clk                (clk_dsp),
        .rst_n              (dsp_rst_n),
        .test_mode          (test_mode),
        .window_close       (window_close_1),
        .line_end           (line_end_1),
        .line_window_count  (line_window_count_1),
        .result_valid       (result_valid_1),
        .result_displacement(result_displacement_1),
        .result_quality     (result_quality_1),
        .result_spare       (result_spare_1),
        .result_first       (result_first_1),
        .result_window      (result_window_1),
        .res_valid          (res1_valid),
        .res_first          (res1_first),
        .res_displacement   (res1_displacement),
        .res_strain         (res1_strain),
        .res_quality        (res1_quality),
        .res_spare          (res1_spare)
    );

    // Shared tracker
    tracker u_tracker (
        .clk                     (clk_dsp),
        .rst_n                   (dsp_rst_n),
        .test_mode               (test_mode),
        .line_start_0            (line_start_0),
        .window_close_0          (window_close_0),
        .line_windows_m1_0       (line_windows_m1_0),
        .line_quality_threshold_0(line_quality_threshold_0),
        .line_alias_threshold_0  (line_alias_threshold_0),
        .line_nco_freq_0         (line_nco_freq_0),
        .recip_valid_0           (recip_valid_0),
        .recip_0                 (recip_0),
        .recip_window_0          (recip_window_0),
        .energy_0                (energy_0),
        .line_start_1            (line_start_1),
        .window_close_1          (window_close_1),
        .line_windows_m1_1       (line_windows_m1_1),
        .line_quality_threshold_1(line_quality_threshold_1),
        .line_alias_threshold_1  (line_alias_threshold_1),
        .line_nco_freq_1         (line_nco_freq_1),
        .recip_valid_1           (recip_valid_1),
        .recip_1                 (recip_1),
        .recip_window_1          (recip_window_1),
        .energy_1                (energy_1),
        .result_valid_0          (result_valid_0),
        .result_displacement_0   (result_displacement_0),
        .result_quality_0        (result_quality_0),
        .result_spare_0          (result_spare_0),
        .result_first_0          (result_first_0),
        .result_window_0         (result_window_0),
        .result_valid_1          (result_valid_1),
        .result_displacement_1   (result_displacement_1),
        .result_quality_1        (result_quality_1),
        .result_spare_1          (result_spare_1),
        .result_first_1          (result_first_1),
        .result_window_1         (result_window_1),
        .read_start_0            (read_start_0),
        .read_cur_start_0        (read_cur_start_0),
        .read_ref_start_0        (read_ref_start_0),
        .cur_bank0_data_0        (cur_bank0_data_0),
        .cur_bank1_data_0        (cur_bank1_data_0),
        .ref_bank0_data_0        (ref_bank0_data_0),
        .ref_bank1_data_0        (ref_bank1_data_0),
        .window_ready_0          (window_ready_0),
        .window_underrun_0       (window_underrun_0),
        .window_cur_start_0      (window_cur_start_0),
        .window_ref_start_0      (window_ref_start_0),
        .window_release_0        (window_release_0),
        .release_valid_0         (release_valid_0),
        .release_pointer_0       (release_pointer_0),
        .read_start_1            (read_start_1),
        .read_cur_start_1        (read_cur_start_1),
        .read_ref_start_1        (read_ref_start_1),
        .cur_bank0_data_1        (cur_bank0_data_1),
        .cur_bank1_data_1        (cur_bank1_data_1),
        .ref_bank0_data_1        (ref_bank0_data_1),
        .ref_bank1_data_1        (ref_bank1_data_1),
        .window_ready_1          (window_ready_1),
        .window_underrun_1       (window_underrun_1),
        .window_cur_start_1      (window_cur_start_1),
        .window_ref_start_1      (window_ref_start_1),
        .window_release_1        (window_release_1),
        .release_valid_1         (release_valid_1),
        .release_pointer_1       (release_pointer_1),
        .seed_read_0             (seed_read_0),
        .seed_read_index_0       (seed_read_index_0),
        .seed_read_epoch_0       (seed_read_epoch_0),
        .seed_offset_0           (seed_offset_0),
        .seed_quality_0          (seed_quality_0),
        .seed_valid_0            (seed_valid_0),
        .seed_busy_0             (seed_busy_0),
        .seed_write_0            (seed_write_0),
        .seed_write_index_0      (seed_write_index_0),
        .seed_write_offset_0     (seed_write_offset_0),
        .seed_write_quality_0    (seed_write_quality_0),
        .seed_write_epoch_0      (seed_write_epoch_0),
        .seed_write_completes_0  (seed_write_completes_0),
        .seed_read_1             (seed_read_1),
        .seed_read_index_1       (seed_read_index_1),
        .seed_read_epoch_1       (seed_read_epoch_1),
        .seed_offset_1           (seed_offset_1),
        .seed_quality_1          (seed_quality_1),
        .seed_valid_1            (seed_valid_1),
        .seed_busy_1             (seed_busy_1),
        .seed_write_1            (seed_write_1),
        .seed_write_index_1      (seed_write_index_1),
        .seed_write_offset_1     (seed_write_offset_1),
        .seed_write_quality_1    (seed_write_quality_1),
        .seed_write_epoch_1      (seed_write_epoch_1),
        .seed_write_completes_1  (seed_write_completes_1)
    );

    // Scan outputs until the flow stitches the chains
    assign scan_out = '0;

endmodule
