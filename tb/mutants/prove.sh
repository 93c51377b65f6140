#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=${1:-build/mutant_proofs}
rm -rf $out
mkdir -p $out
cp rtl/*.sv tb/mutants/*.sv tb/mutants/*.sby $out/
cd $out

# A copy of a module under another name, with edits of one line each, every edit matching exactly once
mutate() {
    python3 - "$@" <<'PYTHON'
import sys
source, target, module, name = sys.argv[1:5]
text = open(source).read()
edits = [(f"module {module}\n", f"module {name}\n"), (f"module {module} (", f"module {name} (")]
text = text.replace(*edits[0]).replace(*edits[1])
if f"module {name}" not in text:
    sys.exit(f"no module {module} in {source}")
for edit in sys.argv[5:]:
    old, new = edit.split("@@")
    if text.count(old) != 1:
        sys.exit(f"edit '{old}' does not match one place of {source}")
    text = text.replace(old, new.replace("\\n", "\n"))
open(target, "w").write(text)
PYTHON
}

# rate converter: unmutated, mutant 107 and the caught mutant 104. Lane issue with the caught mutant 25, and with
# the caught mutant 21 as well, which ends the clear after reset at its first word, so that host operations come
# early and the counterexample stays short.
mutate mfta_rate_conv.sv rate_conv_unmutated.sv mfta_rate_conv mfta_rate_conv_unmutated
mutate mfta_rate_conv.sv rate_conv_issue.sv mfta_rate_conv mfta_rate_conv_mutated \
    "assign rate_write = issue_host & host_write;@@assign rate_write = ~issue_host & host_write;"
mutate mfta_rate_conv.sv rate_conv_holding.sv mfta_rate_conv mfta_rate_conv_mutated \
    "end else if (rate_write && host_rate_low) begin@@end else if (1'b1) begin"
mutate mfta_issue.sv issue_slot.sv mfta_issue mfta_issue \
    "host_slot <= take_host & ~decoded_clear;@@host_slot <= ~take_host & ~decoded_clear;" \
    "clear_active <= ~clear_last;@@clear_active <= clear_last;"

# histogram engine: unmutated, mutants 105 and 106 and the caught mutants 101 and 3, each reading a shared SRAM word
memory="logic [63:0] sram_dout;@@logic [63:0] sram_dout;\n  assign sram_dout = memory_word;"
port="  input  logic        op_next_valid,@@  input  logic [63:0] memory_word,\n  input  logic        op_next_valid,"
dout=".dout (sram_dout)@@.dout ()"
mutate mfta_hist_engine.sv engine_unmutated.sv mfta_hist_engine mfta_hist_engine_unmutated "$memory" "$port" "$dout"
mutate mfta_hist_engine.sv engine_busy.sv mfta_hist_engine mfta_hist_engine_mutated "$memory" "$port" "$dout" \
    "      op_busy_q <= 1'b0;@@"
mutate mfta_hist_engine.sv engine_write.sv mfta_hist_engine mfta_hist_engine_mutated "$memory" "$port" "$dout" \
    "      op_write_q <= 1'b0;@@"
mutate mfta_hist_engine.sv engine_gate.sv mfta_hist_engine mfta_hist_engine_mutated "$memory" "$port" "$dout" \
    "gate_enable_q <= op_next_valid | (frame_phase & op_busy_q);@@gate_enable_q <= ~(op_next_valid | (frame_phase & op_busy_q));"
mutate mfta_hist_engine.sv engine_clear.sv mfta_hist_engine mfta_hist_engine_mutated "$memory" "$port" "$dout" \
    "    op_clear_q <= op_clear;@@    op_clear_q <= 1'b1;"

status=0
for check in ${CHECKS:-rate_unit rate_lane engine_reset}; do
    sby -j 4 -f $check.sby > $check.log 2>&1 || true
done
# An induction step alone ends UNKNOWN in SBY, so its result is read from the engine's summary line.
for task in rate_unit_issue:PASS rate_unit_holding_bad:FAIL rate_lane_lane:PASS rate_lane_slot_bad:FAIL \
            engine_reset_busy_base:PASS engine_reset_busy_step:PASS engine_reset_write_base:PASS \
            engine_reset_write_step:PASS engine_reset_gate_bad_base:FAIL engine_reset_clear_bad_step:FAIL; do
    name=${task%%:*}
    expected=${task#*:}
    case $name in
    *_step)
        seen=$(sed -n 's/.* returned \(pass\|FAIL\) for induction$/\1/p' $name/logfile.txt 2>/dev/null | tr a-z A-Z)
        ;;
    *)
        seen=$(cat $name/status 2>/dev/null | cut -d ' ' -f 1)
        ;;
    esac
    if [ "$seen" != "$expected" ]; then
        status=1
    fi

    # An undecided run is not proved. The step in which the solver stopped is printed with it.
    case $seen in
    PASS|FAIL)
        ;;
    *)
        reached=$(sed -n 's/.*\(Checking assertions in\|Trying induction in\) step \([0-9]*\)\.\..*/\2/p' \
            $name/engine_0/logfile*.txt 2>/dev/null | tail -n 1)
        seen="${seen:-no verdict}, not proved${reached:+, stopped in step $reached}"
        ;;
    esac
    echo "$name: $seen (expected $expected)"
done
exit $status
