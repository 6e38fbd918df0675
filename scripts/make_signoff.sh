#!/usr/bin/env bash
# make signoff: both levels to GDS, sign-off of both, the project's own checks and the
# hand-off views, with the lane's sign-off beside the top's build.
#
# Threads are pinned for each stage by what runs beside it (15 cores):
#   1. the lane to its views at 6 threads (as its signed build), beside the top's netlist
#      (Yosys, 1 thread);
#   2. the top from its database to the closing ECO's variant at 8 threads, beside the
#      lane's sign-off (signoff run -j 6) and the lane's own checks (6 threads);
#   3. the top's sign-off (signoff run -j 8), beside the top's own checks (4 threads);
#   4. the hand-off views of both levels (8 threads).
# Each stage's start, end and exit status go to build/signoff/stage_times.tsv. A failed
# stage does not stop the others that can still run; the script ends with status 1 if
# any failed. Called by `make signoff` with the signed variants in the environment.
set -uo pipefail
cd "$(dirname "$0")/.."

: "${LANE_VARIANT:?set by make signoff}"
: "${PROFILER_VARIANT:?set by make signoff}"
results=build/%s/results/ihp-sg13g2/%s
lane_final=$(printf "$results" lane lane)/$LANE_VARIANT/6_final
profiler_final=$(printf "$results" profiler profiler)/$PROFILER_VARIANT/6_final

times=build/signoff/stage_times.tsv
logs=build/signoff/make_signoff
mkdir -p "$logs"
printf 'stage\tthreads\tstart\tend\tseconds\tstatus\n' > "$times"

# stage NAME THREADS COMMAND...: runs the command with its output in $logs/NAME.log
stage() {
    local name=$1 threads=$2
    shift 2
    local start end status
    start=$(date +%s)
    echo "$(date -u +%H:%M:%S) start $name ($threads threads)"
    "$@" > "$logs/$name.log" 2>&1
    status=$?
    end=$(date +%s)
    printf '%s\t%s\t%s\t%s\t%s\t%s\n' "$name" "$threads" "$(date -u -d @"$start" +%FT%TZ)" \
        "$(date -u -d @"$end" +%FT%TZ)" $((end - start)) "$status" >> "$times"
    echo "$(date -u +%H:%M:%S) end $name: status $status, $((end - start)) s"
    return $status
}

# stages in order; the first failure ends the sequence
sequence() {
    local threads=$1
    shift
    local target
    for target in "$@"; do
        stage "$target" "$threads" make --no-print-directory NUM_CORES="$threads" "$target" || return 1
    done
}

own() {
    local threads=$1 name=$2
    shift 2
    stage "$name" "$threads" env "$@"
}

lane_checks() {
    local status=0
    stage lane-signoff 6 signoff run signoff/lane.toml -j 6 || status=1
    own 6 lane-scan-shift LANE_VARIANT="$LANE_VARIANT" scripts/scan_shift.sh lane 6_final || status=1
    own 6 lane-clock-tree LEVEL=lane DB="$lane_final.odb" \
        openroad -exit -no_splash -threads 6 scripts/clock_tree.tcl || status=1
    own 6 lane-hold-buffers LEVEL=lane DB="$lane_final.odb" \
        openroad -exit -no_splash -threads 6 scripts/hold_buffers.tcl || status=1
    own 6 lane-trunk-layers DB="$lane_final.odb" \
        openroad -exit -no_splash -threads 6 scripts/trunk_layers.tcl || status=1
    own 1 lane-floorplan-check LEVEL=lane openroad -exit -no_splash scripts/check_floorplan.tcl || status=1
    return $status
}

profiler_checks() {
    local status=0
    own 4 profiler-scan-shift LANE_VARIANT="$LANE_VARIANT" PROFILER_VARIANT="$PROFILER_VARIANT" \
        scripts/scan_shift.sh profiler 6_final || status=1
    own 4 profiler-clock-tree LEVEL=profiler DB="$profiler_final.odb" LANE_DB="$lane_final.odb" \
        openroad -exit -no_splash -threads 4 scripts/clock_tree.tcl || status=1
    own 4 profiler-hold-buffers LEVEL=profiler DB="$profiler_final.odb" \
        openroad -exit -no_splash -threads 4 scripts/hold_buffers.tcl || status=1
    own 4 profiler-trunk-layers DB="$profiler_final.odb" \
        openroad -exit -no_splash -threads 4 scripts/trunk_layers.tcl || status=1
    own 4 flat-timing STA_THREADS=4 LANE_NETLIST="$lane_final.v" TOP_NETLIST="$profiler_final.v" \
        sta -no_splash -exit scripts/flat_timing.tcl || status=1
    own 1 x-after-reset scripts/x_after_reset.sh || status=1
    own 1 profiler-floorplan-check LEVEL=profiler openroad -exit -no_splash scripts/check_floorplan.tcl || status=1

    # the floorplan check must reject a channel one site too wide
    openroad -exit -no_splash tests/cases/floorplan_wide_channel.tcl -log "$logs/wide_channel_case.log" > /dev/null || status=1
    if LEVEL=profiler DB=build/profiler/cases/floorplan_wide_channel.odb openroad -exit -no_splash \
            scripts/check_floorplan.tcl -log "$logs/wide_channel_check.log" > /dev/null; then
        echo "check_floorplan passed a wide channel"
        status=1
    elif ! grep -q "the channel between u_lane0 and u_lane1 is 20.16 um" "$logs/wide_channel_check.log"; then
        echo "check_floorplan rejected the wide channel case on other grounds only"
        status=1
    fi
    return $status
}

failed=0
stage tech 1 make --no-print-directory tech || failed=1

# 1. the lane to its views, beside the top's netlist
sequence 1 profiler-netlist &
netlist=$!
sequence 6 lane-synth lane-floorplan lane-globalplace lane-place lane-cts lane-route lane-final \
    lane-gds lane-views
lane_built=$?
wait $netlist || failed=1
[ $lane_built -eq 0 ] || failed=1

# 2. the top to its signed variant, beside the lane's sign-off and own checks
if [ $lane_built -eq 0 ]; then
    lane_checks &
    lane_branch=$!
    # the closing rounds up to the signed variant: none for base, else eco to eco5 in turn
    case $PROFILER_VARIANT in
        base) rounds="" ;;
        eco) rounds="profiler-eco" ;;
        eco2) rounds="profiler-eco profiler-eco2" ;;
        eco3) rounds="profiler-eco profiler-eco2 profiler-eco3" ;;
        eco4) rounds="profiler-eco profiler-eco2 profiler-eco3 profiler-eco4" ;;
        eco5) rounds="profiler-eco profiler-eco2 profiler-eco3 profiler-eco4 profiler-eco5" ;;
        *) echo "make_signoff: no rule for the top's variant $PROFILER_VARIANT" >&2; rounds=unknown ;;
    esac
    if [ "$rounds" = unknown ]; then
        top_built=1
    else
        sequence 8 profiler-synth profiler-floorplan profiler-globalplace profiler-place profiler-cts \
            profiler-route profiler-final profiler-gds $rounds
        top_built=$?
    fi
    [ $top_built -eq 0 ] || failed=1

    # 3. the top's sign-off beside its own checks
    if [ $top_built -eq 0 ]; then
        profiler_checks &
        top_checks=$!
        stage profiler-signoff 8 signoff run signoff/profiler.toml -j 8 || failed=1
        wait $top_checks || failed=1
    fi
    wait $lane_branch || failed=1

    # 4. the hand-off views of both levels
    if [ $top_built -eq 0 ]; then
        stage handoff 8 make --no-print-directory NUM_CORES=8 handoff || failed=1
    fi
fi

echo
echo "== verdicts"
for level in lane profiler; do
    if [ -f "$logs/$level-signoff.log" ]; then
        echo "$level: $(tail -1 "$logs/$level-signoff.log")"
    else
        echo "$level: sign-off not run"
    fi
done
echo "== own checks"
for name in lane-scan-shift lane-clock-tree lane-hold-buffers lane-trunk-layers lane-floorplan-check \
        profiler-scan-shift profiler-clock-tree profiler-hold-buffers profiler-trunk-layers flat-timing \
        x-after-reset profiler-floorplan-check; do
    verdict=$(grep -h -E '^(x_after_reset|scan_shift|clock_tree|hold_buffers|trunk_layers|flat_timing|check_floorplan)[^:]*: ' "$logs/$name.log" 2>/dev/null | tail -1)
    echo "$name: ${verdict:-no verdict (not run, or stopped before its end)}"
done
echo "== stage times (build/signoff/stage_times.tsv)"
column -t -s "$(printf '\t')" "$times"
exit $failed
