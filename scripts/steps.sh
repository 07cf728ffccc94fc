# Step runner shared by the check scripts

passed=0
failed=0
failures=()
declare -A background_pids=()

# Count a step's verdict from its exit status and time, and show its log's
# last lines if it failed
count_step() {
    local name=$1 status=$2 seconds=$3
    if [ "$status" = 0 ]; then
        passed=$((passed + 1))
        echo "$step_prefix: $name passed in $seconds s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "$step_prefix: $name FAILED in $seconds s, last lines of $out/$name.log:"
        tail -15 $out/$name.log | sed 's/^/    /'
    fi
}

# Run one step, log it, and count its verdict
step() {
    local name=$1
    shift
    local start=$(date +%s) status=0
    echo "$step_prefix: $name ..."
    "$@" > $out/$name.log 2>&1 || status=$?
    count_step $name $status $(( $(date +%s) - start ))
}

# Judge a signoff run by its exit status: only FAIL and ERROR fail
signoff_step() {
    signoff run "$@"
}

# Start a long step in the background; collect_step counts its verdict
background_step() {
    local name=$1
    shift
    echo "$step_prefix: $name started in the background"
    rm -f $out/$name.status
    (
        start=$(date +%s)
        "$@" > $out/$name.log 2>&1
        echo "$? $(( $(date +%s) - start ))" > $out/$name.status
    ) &
    background_pids[$name]=$!
}

# Wait for a step started by background_step, log it, and count its verdict;
# a step that wrote no status failed
collect_step() {
    local name=$1 status=1 seconds=0
    wait ${background_pids[$name]}
    [ -f $out/$name.status ] && read status seconds < $out/$name.status
    count_step $name $status $seconds
}
