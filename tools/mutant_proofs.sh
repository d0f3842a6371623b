#!/usr/bin/env bash
# ===========================================================================
# mutant_proofs.sh  eqcheck of sign-off mutants against the RTL
# ===========================================================================
# usage: tools/mutant_proofs.sh FOLDER ENTRIES MUTANT...
set -uo pipefail

folder=$1
entries=$2
shift 2
kit=$PDK_ROOT/sky130A/libs.ref
cells=$kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram=$kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
repository=$(pwd)

# Each mutant is compared in the smallest part of the design that holds the
# mutation and the reads that hide it. The expected end is a proof, or a
# difference at the named point.
settings() {
    patch=tools/mutants/mutant_$1.patch
    parameters=(-G "ENTRIES=$entries")
    candidate_defines=()
    revision=base
    budget=900
    case $1 in
        # 8_load clears the loaded reject bit, a fault that must fail
        8 | 8_load)
            top=intake_scope
            sources=(rtl/reset_sync.sv rtl/cmd_intake.sv tools/mutants/intake_scope.sv)
            expected=equivalent ;;
        109)
            top=dispatch_scope
            sources=(rtl/reset_sync.sv rtl/dispatch.sv tools/mutants/dispatch_scope.sv)
            expected=equivalent ;;
        # The macro pins are compared, so the write at the first edge of a
        # reset shows there.
        96)
            top=sram_scope
            sources=(rtl/reset_sync.sv rtl/sram_512x32.sv tools/mutants/sram_scope.sv)
            parameters=()
            candidate_defines=(-D SRAM_P3=sram_512x32_unreset)
            expected='u_sram_p3.u_macro.csb0 ' ;;
        # With start and release as free inputs the mutated head is reached.
        # In the whole design it is not, and that proof does not finish.
        95)
            top=buffer_manager
            sources=(rtl/clock_gate.sv rtl/sram_512x32.sv rtl/rmw_slice.sv rtl/buffer_manager.sv)
            parameters=()
            expected=host_expect_ ;;
        # Dispatch starts only into a free slot, and a slot is released only
        # after its host sector has ended, so the head slot of the host queue
        # is busy whenever a start meets the end of its sector.
        95_host)
            patch=tools/mutants/mutant_95.patch
            top=host_scope
            sources=(rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_512x32.sv rtl/rmw_slice.sv
                     rtl/dispatch.sv rtl/host_port.sv rtl/dwr_port.sv rtl/buffer_manager.sv
                     tools/mutants/host_scope.sv)
            budget=2400
            expected=equivalent ;;
        # Final revision. A parity or Q sector ends only after the data
        # sector of the same entry, and the slot is released only after its
        # last drive read sector, so the drive read and drive write ports are
        # needed around the buffer manager.
        q26)
            top=stream_scope
            revision=final
            sources=(rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_512x32.sv rtl/drd_port.sv
                     rtl/dwr_port.sv rtl/rmw_slice.sv rtl/buffer_manager.sv tools/mutants/stream_scope.sv)
            parameters=()
            expected=equivalent ;;
        # The drive read port alone. A discard that has dropped nothing
        # begins at the end of the current sector, and the expected kind
        # leaves that sector's kind at the same edge, so a beat that the
        # first expected sector matches always has another TUSER.
        drd_escape | q_drd_escape)
            patch=tools/mutants/mutant_drd_escape.patch
            top=drd_port
            sources=(rtl/clock_gate.sv rtl/drd_port.sv)
            parameters=()
            expected=equivalent
            if [ "$1" = q_drd_escape ]; then
                revision=final
            fi ;;
        # Final revision: the base's survivors 8, 95 and 96, drawn again as
        # 8, 98 and 99, in the same parts of the patched RTL
        q8 | q98 | q99)
            case $1 in
                q8)  settings 8 ;;
                q98) settings 95 ;;
                q99) settings 96 ;;
            esac
            revision=final ;;
        *)
            echo "mutant_proofs.sh: unknown mutant $1" >&2
            return 1 ;;
    esac
}

prove() {
    local mutant=$1
    settings "$mutant" || return 4
    local work=$folder/mutant_$mutant

    # golden and mutated copies of the sources, inputs one folder below
    rm -rf "$work"
    mkdir -p "$work/in"
    for side in golden mutant; do
        mkdir -p "$work/$side/tools/mutants"
        cp -r "$repository/rtl" "$work/$side/rtl"
        cp "$repository"/tools/mutants/*.sv "$work/$side/tools/mutants/"
        if [ "$revision" = final ]; then
            patch -d "$work/$side" -p1 --forward --batch --quiet < "$repository/eco/rtl.patch" || {
                echo "mutant $mutant: eco/rtl.patch does not apply"
                return 4
            }
        fi
    done
    patch -d "$work/mutant" -p1 --forward --batch --quiet < "$repository/$patch" || {
        echo "mutant $mutant: $patch does not apply"
        return 4
    }
    cp "$cells" "$work/in/cells.lib"
    cp "$sram" "$work/in/sram.lib"

    (cd "$work/golden" && gatesyn ref --top "$top" "${parameters[@]}" \
        --lib ../in/cells.lib --lib ../in/sram.lib --findings ../in/findings.txt \
        -o ../in/ref.v "${sources[@]}") > "$work/ref.log" 2>&1 || {
        echo "mutant $mutant: reference failed, see $work/ref.log"
        return 4
    }
    (cd "$work/mutant" && gatesyn --top "$top" "${parameters[@]}" "${candidate_defines[@]}" \
        --lib ../in/cells.lib --lib ../in/sram.lib --same-polarity --threads 4 \
        --stages ../in/stages -o ../in/net.v "${sources[@]}") > "$work/synth.log" 2>&1 || {
        echo "mutant $mutant: synthesis failed, see $work/synth.log"
        return 4
    }

    cp "$repository/tools/mutant_proofs.yaml" "$work/job.yaml"
    printf "verilog_design1_top: '%s'\nverilog_design2_top: '%s'\nbudget_wall_s: %s\n" \
        "$top" "$top" "$budget" >> "$work/job.yaml"

    local start=$SECONDS
    local status=0
    (cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
    local seconds=$((SECONDS - start))
    local verdict
    verdict=$(grep -h "Verdict:" "$work/run.log" | tail -1 | sed 's/.*Verdict: //')
    echo "mutant $mutant: eqcheck exit $status in $seconds s: ${verdict:-no verdict}"

    if [ "$expected" = equivalent ]; then
        [ $status -eq 0 ] && return 0
        return 1
    fi

    # A difference counts only where it is expected.
    local point
    point=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['why'])" \
        "$work/report.json" 2>/dev/null)
    echo "mutant $mutant: ${point:-no report}"
    if [ $status -eq 1 ] && [[ "$point" == "the designs differ at $expected"* ]]; then
        return 0
    fi
    return 1
}

mkdir -p "$folder"
folder=$(realpath "$folder")
failed=0
for mutant in "$@"; do
    if prove "$mutant"; then
        echo "mutant $mutant: as expected ($expected)"
    else
        echo "mutant $mutant: NOT as expected ($expected)"
        failed=1
    fi
done
exit $failed
