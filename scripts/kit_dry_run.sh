#!/bin/bash
# ------------------------------------------------------------------
# kit_dry_run.sh    Frozen database timed under an updated kit
# ------------------------------------------------------------------
# Usage: kit_dry_run.sh ODB KIT OUTDIR

set -u -o pipefail

if [ $# -ne 3 ]; then
    echo "usage: $0 ODB KIT OUTDIR" >&2
    exit 2
fi

repo=$(cd "$(dirname "$0")/.." && pwd)
session=$repo/scripts/kit_dry_run.tcl
odb=$(realpath -s -e "$1") || exit 1
kit=$(realpath -s -e "$2") || exit 1
outdir=$3
threads=${THREADS:-4}

fail() {
    echo "kit_dry_run: $*" >&2
    exit 1
}

# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

for tool in openroad awk gzip realpath; do
    command -v $tool > /dev/null || fail "$tool is not on PATH"
done
[ -n "${FLOW_HOME:-}" ] && [ -n "${PDK_ROOT:-}" ] || fail "FLOW_HOME and PDK_ROOT must be set"
installed=$FLOW_HOME/platforms/ihp-sg13g2

corners="slow typ fast"
declare -A liberty=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A c_scale=([slow]=1.12 [typ]=1.00 [fast]=0.88)

# The kit is complete once its stamp is written
for file in stamp setRC.tcl rcx_patterns.rules banned_cells.txt \
    lib/sg13g2_stdcell_{${liberty[slow]},${liberty[typ]},${liberty[fast]}}.lib; do
    [ -s "$kit/$file" ] || fail "$kit/$file is missing or empty"
done
for file in "$installed/rcx_patterns.rules" "$session" "$repo/flow/config.tcl" "$repo/flow/common.tcl" \
    "$repo"/constraints/lbp_tracker_{func,shift,repair}.sdc; do
    [ -s "$file" ] || fail "$file is missing or empty"
done

mkdir -p "$outdir" || exit 1
outdir=$(realpath -s "$outdir")
raw=$outdir/raw
spef=$outdir/spef
rm -rf "$raw" "$spef" "$outdir/dry_run.txt"
mkdir -p "$raw" "$spef"
start=$(date +%s.%N)

elapsed() {
    awk -v from="$1" -v to="$(date +%s.%N)" 'BEGIN { printf "%.1f", to - from }'
}

# ------------------------------------------------------------------
# Sessions, two at a time
# ------------------------------------------------------------------

# One openroad session with its settings, its log and its exit status
# in a folder of its own under raw
run_session() {
    local name=$1
    shift
    local dir=$raw/$name
    local begin
    mkdir -p "$dir"
    begin=$(date +%s.%N)
    (cd "$repo" && env "$@" OUT="$dir" openroad -exit -no_init -threads "$threads" "$session") \
        > "$dir/log.txt" 2>&1
    local status=$?
    echo "$status $(elapsed "$begin")" > "$dir/status"
    echo "$(printf '%-22s' "$name") exit $status, $(elapsed "$begin") s"
}

launch() {
    while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
        wait -n
    done
    run_session "$@" &
}

# ------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------

step_start=$(date +%s.%N)
launch extract_kit MODE=extract ODB="$odb" KIT="$kit" SPEF="$spef/kit_nominal.spef"
launch extract_installed MODE=extract ODB="$odb" KIT="$installed" SPEF="$spef/installed_nominal.spef"
wait
time_extract=$(elapsed "$step_start")

# Corner parasitics: the nominal capacitance scaled, the resistance kept
step_start=$(date +%s.%N)
for rules in kit installed; do
    nominal=$spef/${rules}_nominal.spef
    [ -s "$nominal" ] || fail "extraction with the $rules rules wrote no SPEF, see $raw/extract_$rules/log.txt"
    for corner in $corners; do
        awk -v scale="${c_scale[$corner]}" '
            NR <= 50 && $1 == "*C_UNIT" {
                if ($2 != 1 || $3 != "PF") exit 2
                $2 = scale
                found++
            }
            { print }
            END { if (found != 1) exit 3 }' "$nominal" > "$spef/${rules}_$corner.spef" \
            || fail "$nominal has no single *C_UNIT 1 PF line"
    done
done
time_scale=$(elapsed "$step_start")

# Total net capacitance of each extraction, as a check on the rules
for rules in kit installed; do
    awk '$1 == "*D_NET" { total += $3; nets++ }
         END { if (!nets) exit 1; printf "%d %.3f\n", nets, total }' "$spef/${rules}_nominal.spef" \
        > "$spef/${rules}_total.txt" || fail "$spef/${rules}_nominal.spef holds no net"
done

# ------------------------------------------------------------------
# Timing and ECO estimate
# ------------------------------------------------------------------

# Views of the frozen database, from the installed kit to the updated one
step_start=$(date +%s.%N)
launch eco MODE=eco ODB="$odb" KIT="$kit" LIBS="$kit/lib" CORNER="slow fast" SWAP=1 \
    SPEF="$spef/kit_slow.spef $spef/kit_fast.spef"
states="frozen rc swap"
modes="func shift"
for state in $states; do
    case $state in
        frozen) rules=installed libs=$installed/lib swap=0 ;;
        rc)     rules=kit       libs=$installed/lib swap=0 ;;
        swap)   rules=kit       libs=$kit/lib       swap=1 ;;
    esac
    for mode in $modes; do
        for corner in $corners; do
            launch ${state}_${mode}_$corner MODE=$mode ODB="$odb" KIT="$kit" LIBS="$libs" \
                CORNER=$corner SWAP=$swap SPEF="$spef/${rules}_$corner.spef"
        done
    done
done
wait
time_sessions=$(elapsed "$step_start")

# ------------------------------------------------------------------
# Checks of the raw reports
# ------------------------------------------------------------------

# Problems go to a file, so that a command substitution can add one
problems=$raw/problems.txt
: > "$problems"

problem() {
    echo "$*" >> "$problems"
    echo "kit_dry_run: $*" >&2
}

sessions="extract_kit extract_installed eco"
for state in $states; do
    for mode in $modes; do
        for corner in $corners; do
            sessions="$sessions ${state}_${mode}_$corner"
        done
    done
done

for name in $sessions; do
    dir=$raw/$name
    if [ ! -s "$dir/status" ]; then
        problem "$name left no status"
        continue
    fi
    read -r code seconds < "$dir/status"
    [ "$code" = 0 ] || problem "$name exited with $code, see $dir/log.txt"
    case $name in
        extract_*) files="log.txt" ;;
        eco)       files="log.txt figures.txt eco_changes.txt" ;;
        *)         files="log.txt figures.txt setup.txt hold.txt max_slew.txt max_capacitance.txt banned_cells.txt" ;;
    esac
    for file in $files; do
        [ -s "$dir/$file" ] || problem "$name wrote no $file"
    done
    for file in setup hold; do
        if [ -s "$dir/$file.txt" ] && ! grep -q '^Startpoint' "$dir/$file.txt"; then
            problem "$name: $file.txt holds no path"
        fi
    done
    for file in max_slew max_capacitance; do
        [ -s "$dir/$file.txt" ] && gzip -f "$dir/$file.txt"
    done
done

# ------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------

# A figure of a session, or a problem when the session did not give it
figure() {
    local value
    value=$(awk -v key="$2" '$1 == key { $1 = ""; print substr($0, 2); found = 1; exit }
                             END { if (!found) exit 1 }' "$raw/$1/figures.txt" 2> /dev/null)
    if [ $? -ne 0 ]; then
        problem "$1 gives no figure $2"
        echo "missing"
        return
    fi
    echo "$value"
}

# Pin, value, limit and slack, with the load in fF
pin_row() {
    local unit=$1
    shift
    if [ $# -ne 4 ]; then
        printf '%-40s %9s %9s %9s' "${1:-missing}" - - -
    elif [ "$unit" = fF ]; then
        awk -v pin="$1" -v value="$2" -v limit="$3" -v slack="$4" \
            'BEGIN { printf "%-40s %9.1f %9.1f %9.1f", pin, 1000 * value, 1000 * limit, 1000 * slack }'
    else
        printf '%-40s %9.3f %9.3f %9.3f' "$@"
    fi
}

summary=$outdir/dry_run.txt
rule="------------------------------------------------------------------------------------------------------"
{
    echo "Kit-update dry run of lbp_tracker"
    echo "Generated by scripts/kit_dry_run.sh"
    echo
    printf '%-16s %s\n' Database "$odb" "Updated kit" "$kit" "Installed kit" "$installed" \
        "Kit stamp" "$(head -c 80 "$kit/stamp" | head -n 1)"
    echo
    echo "1  Views"
    echo
    echo "Every view is timed with one corner per session. The corner parasitics are the"
    echo "nominal extraction with the capacitance scaled by 1.12 at slow, 1.00 at typ and"
    echo "0.88 at fast, and the resistance unscaled."
    echo
    printf '%-8s %-22s %-22s %s\n' View Liberty "Extraction rules" Netlist
    printf '%-8s %-22s %-22s %s\n' frozen installed installed frozen
    printf '%-8s %-22s %-22s %s\n' rc installed updated frozen
    printf '%-8s %-22s %-22s %s\n' swap updated updated "banned cells swapped"
    echo
    echo "The rc view shows the effect of the capacitance alone, and the swap view that of"
    echo "the whole kit update. The wires are the same in every view, while the pin"
    echo "capacitances of the swapped cells change."

    echo
    echo "The nominal extractions give the following total net capacitance."
    echo
    printf '%-10s %8s %14s\n' Rules Nets "Total (pF)"
    echo "${rule:0:34}"
    read -r nets_kit total_kit < "$spef/kit_total.txt"
    read -r nets_installed total_installed < "$spef/installed_total.txt"
    printf '%-10s %8s %14s\n' installed "$nets_installed" "$total_installed" updated "$nets_kit" "$total_kit"
    awk -v a="$total_kit" -v b="$total_installed" \
        'BEGIN { printf "\nThe updated rules give %.4f times the capacitance of the installed ones.\n", a / b }'

    echo
    echo "2  Banned cells in the frozen database"
    echo
    echo "The census is taken in the functional mode at typ on the frozen view."
    echo
    census=$raw/frozen_func_typ/figures.txt
    printf '%-24s %-9s %-16s %10s %6s %6s %6s\n' Cell Kind "Swapped to" "Clock tree" Hold Logic Total
    cells=$(awk '$1 == "census" { print $2 }' "$census" 2> /dev/null | sort -u)
    if [ -n "$cells" ]; then
        for cell in $cells; do
            target=$(awk -v cell=$cell '$1 == "swap" && $2 == cell { print $3 }' "$raw/swap_func_typ/figures.txt")
            awk -v cell=$cell -v target="${target:--}" '
                $1 == "census" && $2 == cell { kind = $3; count[$4] += $5 }
                END {
                    printf "%-24s %-9s %-16s %10d %6d %6d %6d\n", cell, kind, target, count["clock"],
                        count["hold"], count["logic"], count["clock"] + count["hold"] + count["logic"]
                }' "$census" || problem "the census row of $cell failed"
        done
        awk '$1 == "census" { count[$4] += $5 }
             END {
                 printf "%-24s %-9s %-16s %10d %6d %6d %6d\n", "All", "", "", count["clock"], count["hold"],
                     count["logic"], count["clock"] + count["hold"] + count["logic"]
             }' "$census" || problem "the census total failed"
    else
        echo "missing"
        problem "frozen_func_typ gives no census"
    fi
    echo
    for name in $sessions; do
        case $name in extract_*|eco|frozen_func_typ) continue ;; esac
        if [ -s "$raw/$name/figures.txt" ] && [ -s "$census" ] \
            && ! cmp -s <(grep '^census' "$census" | sort) <(grep '^census' "$raw/$name/figures.txt" | sort); then
            echo "The census of $name differs from this one, see raw/$name/banned_cells.txt."
            differs=1
        fi
    done
    [ -n "${differs:-}" ] || echo "Every session gives the same census."
    echo "Clock tree cells are on the clock network, hold cells carry a hold repair or ECO name or"
    echo "are delay cells, and logic is the rest."

    echo
    echo "3  Timing"
    echo
    echo "Slacks are in ns. Violations count endpoints for setup and hold and pins for slew and load."
    echo
    printf '%-6s %-5s %-4s %9s %9s %6s %9s %9s %6s %6s %6s\n' View Mode Cnr "Setup WNS" TNS Viol \
        "Hold WNS" TNS Viol Slew Load
    echo "${rule:0:88}"
    for state in $states; do
        for mode in $modes; do
            for corner in $corners; do
                name=${state}_${mode}_$corner
                printf '%-6s %-5s %-4s %9s %9s %6s %9s %9s %6s %6s %6s\n' $state $mode $corner \
                    "$(figure $name setup_wns)" "$(figure $name setup_tns)" "$(figure $name setup_violations)" \
                    "$(figure $name hold_wns)" "$(figure $name hold_tns)" "$(figure $name hold_violations)" \
                    "$(figure $name slew_violations)" "$(figure $name load_violations)"
            done
        done
    done
    echo
    echo "The worst pin of each limit check follows, with the slew in ns and the load in fF."
    echo
    printf '%-6s %-5s %-4s %-5s %-40s %9s %9s %9s\n' View Mode Cnr Check Pin Value Limit Slack
    echo "${rule:0:93}"
    for state in $states; do
        for mode in $modes; do
            for corner in $corners; do
                name=${state}_${mode}_$corner
                printf '%-6s %-5s %-4s %-5s %s\n' $state $mode $corner slew "$(pin_row ns $(figure $name slew_worst))"
                printf '%-6s %-5s %-4s %-5s %s\n' $state $mode $corner load "$(pin_row fF $(figure $name load_worst))"
            done
        done
    done

    echo
    echo "4  SRAM pins"
    echo
    echo "The five worst SRAM output loads (fF, against max_capacitance) and input slews (ns,"
    echo "against max_transition) of each view and corner follow, the worse of the two modes."
    for check in load slew; do
        unit=$([ $check = load ] && echo fF || echo ns)
        echo
        printf '%-6s %-4s %-4s %-40s %9s %9s %9s\n' View Cnr Rank Pin Value Limit Slack
        echo "${rule:0:87}"
        for state in $states; do
            for corner in $corners; do
                rows=$(for mode in $modes; do
                           for rank in 1 2 3 4 5; do
                               echo "$(figure ${state}_${mode}_$corner sram_${check}_$rank)"
                           done
                       done | awk 'NF == 4' | sort -g -k4 | awk '!seen[$1]++' | head -n 5)
                rank=0
                while read -r row; do
                    rank=$((rank + 1))
                    printf '%-6s %-4s %-4s %s\n' $state $corner $rank "$(pin_row $unit $row)"
                done <<< "$rows"
            done
        done
    done

    echo
    echo "5  ECO estimate"
    echo
    echo "The swap view is loaded at slow and fast with the updated setRC.tcl and repaired with"
    echo "repair_design, repair_timing -setup (margin 0) and repair_timing -hold (margin 0.035 ns),"
    echo "with the banned cells and the exclusions of flow/common.tcl set dont_use. Setup is"
    echo "repaired with the test controls at 0 and hold with them free, on the repair constraints."
    echo "This estimate ignores legalization and routing: the new and resized cells are not"
    echo "legalized, their nets are not routed, and new nets are estimated from placement."
    echo
    placed=$(figure eco placed_cells)
    limit=$(figure eco limit)
    changed=$(figure eco changed)
    printf '%-44s %8s\n' "Placed standard cells, fill aside" "$placed" \
        "ECO limit, 4 %" "$limit" \
        "Banned instances swapped" "$(figure eco swapped)" \
        "Instances inserted by repair" "$(figure eco inserted)" \
        "Instances resized by repair" "$(figure eco resized)" \
        "Instances removed by repair" "$(figure eco removed)" \
        "Instances changed, each counted once" "$changed"
    echo
    if [[ "$changed" =~ ^[0-9]+$ && "$limit" =~ ^[0-9]+$ ]]; then
        share=$(awk -v a="$changed" -v b="$placed" 'BEGIN { printf "%.1f", 100 * a / b }')
        if [ "$changed" -le "$limit" ]; then
            echo "The ECO changes $share % of the placed cells, within the 4 % limit."
        else
            echo "The ECO changes $share % of the placed cells, over the 4 % limit."
        fi
    fi
    echo
    echo "Timing of the repair session on the repair constraints follows, in ns."
    echo
    printf '%-8s %-5s %9s %9s %9s %9s\n' Repair Cnr "Setup WNS" TNS "Hold WNS" TNS
    echo "${rule:0:54}"
    for when in before after; do
        for corner in slow fast; do
            printf '%-8s %-5s %9s %9s %9s %9s\n' $when $corner \
                "$(figure eco ${when}_${corner}_setup_wns)" "$(figure eco ${when}_${corner}_setup_tns)" \
                "$(figure eco ${when}_${corner}_hold_wns)" "$(figure eco ${when}_${corner}_hold_tns)"
        done
    done

    echo
    echo "6  Run time"
    echo
    echo "The steps run with at most two openroad sessions at once, $threads threads each."
    echo
    printf '%-26s %10s\n' Step "Wall (s)"
    echo "${rule:0:37}"
    printf '%-26s %10s\n' "Extraction, both rules" "$time_extract" "SPEF scaling" "$time_scale" \
        "Timing and ECO sessions" "$time_sessions" "Whole run" "$(elapsed "$start")"
    echo
    echo "The ECO session reached its steps at these times from its start."
    echo
    grep -E '^(design|liberty|parasitics|constraints|before repair|repair_design|repair_timing -setup|repair_timing -hold|done) +[0-9.]+ s$' \
        "$raw/eco/log.txt" 2> /dev/null || echo "missing"
    echo
    echo "Each session took the following time on its own."
    echo
    printf '%-26s %6s %10s\n' Session Exit "Wall (s)"
    echo "${rule:0:44}"
    for name in $sessions; do
        if [ -s "$raw/$name/status" ]; then
            read -r code seconds < "$raw/$name/status"
            printf '%-26s %6s %10s\n' "$name" "$code" "$seconds"
        else
            printf '%-26s %6s %10s\n' "$name" - -
        fi
    done

    echo
    echo "7  Result"
    echo
    if [ -s "$problems" ]; then
        echo "The run is incomplete:"
        sed 's/^/  /' "$problems"
    else
        echo "Every session ended cleanly and every report is complete."
    fi
} > "$summary"

cat "$summary"
[ ! -s "$problems" ]
