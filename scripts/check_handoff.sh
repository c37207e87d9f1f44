#!/usr/bin/env bash
# Hand-off views check
set -u -o pipefail
cd "$(dirname "$0")/.."

usage() {
    echo "usage: $0 --handoff DIR [--out DIR] [--levels 'ciu_tile ciu_top'] [--modes 'func shift'] [--corners 'SS TT FF']"
}

handoff=""
out=""
levels="ciu_tile ciu_top"
modes="func shift"
corners="SS TT FF"
while [ $# -gt 0 ]; do
    case $1 in
        --handoff) handoff=$2; shift 2 ;;
        --out) out=$2; shift 2 ;;
        --levels) levels=$2; shift 2 ;;
        --modes) modes=$2; shift 2 ;;
        --corners) corners=$2; shift 2 ;;
        *) usage; exit 2 ;;
    esac
done
if [ -z "$handoff" ]; then usage; exit 2; fi
out=${out:-$handoff.check}
threads=${THREADS:-3}
export TMPDIR=${TMPDIR:-/tmp} FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
failed=()

fail() {
    echo "Handoff: FAIL  $1"
    failed+=("$1")
}

for design in $levels; do
    folder=$handoff/$design
    echo "Handoff: $design in $folder"

    # Check that every view is there and not empty
    views="$design.gds $design.lef ${design}_slow.lib ${design}_typical.lib ${design}_fast.lib"
    views="$views $design.v $design.physical.v $design.SS.spef $design.TT.spef $design.FF.spef"
    views="$views $design.func.sdc $design.shift.sdc"
    complete=1
    for view in $views; do
        if [ ! -s "$folder/$view" ]; then
            fail "$design: $view is missing or empty"
            complete=0
        else
            echo "Handoff: ok    $view, $(du -h "$folder/$view" | cut -f1)"
        fi
    done
    unexpected=$(cd "$folder" 2>/dev/null && ls | grep -vxF -f <(tr ' ' '\n' <<< "$views" | grep .))
    if [ -n "$unexpected" ]; then fail "$design: files that are not views: $(echo $unexpected)"; fi

    # Refuse absolute paths, and SDC that sources or runs anything
    for view in $views; do
        [ -s "$folder/$view" ] || continue
        if [[ $view == *.gds ]]; then
            hits=$(strings -n 4 "$folder/$view" | grep -cE '(^|[[:space:]"'\''(){}=,:])/[A-Za-z0-9._-]+/')
        else
            hits=$(grep -cE '(^|[[:space:]"'\''(){}=,:])/[A-Za-z0-9._-]+/' "$folder/$view")
        fi
        if [ "$hits" -gt 0 ]; then fail "$design: $view names an absolute path on $hits lines"; fi
    done
    echo "Handoff: ok    absolute paths looked for in every view"
    for mode in func shift; do
        sdc=$folder/$design.$mode.sdc
        [ -s "$sdc" ] || continue
        commands=$(grep -vE '^[[:space:]]*(#|$)' "$sdc" | awk '{ print $1 }' | sort -u)
        foreign=$(grep -vxE 'current_design|create_clock|create_generated_clock|set_clock_uncertainty|set_propagated_clock|set_input_delay|set_output_delay|set_load|set_driving_cell|set_case_analysis|set_timing_derate|set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_max_transition|set_max_capacitance|set_max_fanout|set_clock_groups|set_disable_timing|set_input_transition|set_clock_latency|set_clock_transition|set_units' <<< "$commands")
        if [ -n "$foreign" ]; then
            fail "$design: $design.$mode.sdc holds commands that are not SDC: $(echo $foreign)"
        else
            echo "Handoff: ok    $design.$mode.sdc holds SDC commands only: $(echo $commands)"
        fi
    done

    # Compare the netlists, abstract, Liberty and GDS
    if [ $complete = 1 ]; then
        black_boxes=""
        [ $design = ciu_top ] && black_boxes="--black-box fakeram7_64x256 --black-box fakeram_256x64"
        python3 scripts/check_handoff.py --folder "$folder" --design $design $black_boxes 2>&1 | tee "$out/${design}_views.log"
        if [ $? -ne 0 ]; then fail "$design: the views do not agree ($out/${design}_views.log)"; fi
    else
        fail "$design: views not compared, as some are missing"
    fi

    # Time the netlist in sta with the plain SDC alone
    for mode in $modes; do
        for corner in $corners; do
            log=$out/${design}_${mode}_$corner.log
            if [ $complete = 0 ]; then fail "$design $mode $corner: not timed, as some views are missing"; continue; fi
            echo "Handoff: timing $design $mode $corner"
            HANDOFF=$handoff DESIGN=$design MODE=$mode CORNER=$corner \
                sta -no_splash -threads $threads -exit scripts/check_handoff.tcl > "$log" 2>&1
            status=$?
            # Count the warnings from the netlist on, after the kit's own
            warnings=$(sed -n '/^Handoff timing: libraries read/,$p' "$log" | grep -cE '^(Warning|Error)')
            summary=$(grep '^Handoff timing: .* setup' "$log")
            if [ $status -ne 0 ] || [ -z "$summary" ]; then
                fail "$design $mode $corner: sta gave no timing report (status $status, $log)"
                grep -E '^Error' "$log" | head -3
            elif [ "$warnings" -gt 0 ]; then
                fail "$design $mode $corner: $warnings warnings or errors in $log"
                sed -n '/^Handoff timing: libraries read/,$p' "$log" | grep -E '^(Warning|Error)' | head -3
            elif [ "$(grep -c '^Startpoint:' "$log")" -lt 2 ]; then
                fail "$design $mode $corner: the report holds no setup and hold path ($log)"
            else
                echo "Handoff: ok    ${summary#Handoff timing: }"
            fi
        done
    done
done

if [ ${#failed[@]} -gt 0 ]; then
    echo "Handoff check: FAIL, ${#failed[@]} items"
    exit 1
fi
echo "Handoff check: PASS, $levels"
