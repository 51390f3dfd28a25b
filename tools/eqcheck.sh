#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
# With EQUIV_THROUGH naming the netlist that synthesis wrote, the proof goes in two steps: that
# netlist against the RTL, guided by the stages of its synthesis, and then the given netlist
# against it, register by register. Both must pass. Straight against the RTL, the placed netlist
# of the RTL with the held restarts and the cleared BIST request was still searching after 38
# minutes, where each step takes about a minute.
# A netlist of gated RTL is proved against an earlier release the same way: EQUIV_RTL names the
# release's RTL folder, EQUIV_THROUGH the release synthesized by the current script, and
# EQUIV_GATES=as_enables lets each clock gate stand for the enable of its registers. Straight
# against the release RTL, a netlist with the chirp counts gated gave no answer in 10 minutes.
set -euo pipefail

netlist=$1
work=$2
stages=$3
synthesized=${EQUIV_THROUGH:-$netlist}
reference=${EQUIV_RTL:-.}
clock_gates=${EQUIV_GATES:-as_cells}
lanes=${LANES:-2}
EQUIV=${EQUIV:-eqcheck}
SYNTH=${SYNTH:-gatesyn}
THREADS=${THREADS:-4}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# Check the inputs
for input in "$netlist" "$synthesized" "$stages/hints.lec" "$reference/design.json"; do
  if [ ! -e "$input" ]; then
    echo "eqcheck: missing $input" >&2
    exit 1
  fi
done

# Lay out the working folder
# The checker refuses inputs in its own folder and paths through links, so it runs in the real
# folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"
work=$(realpath "$work")
root=$(pwd)

# List the libraries
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"
)
for macro in RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist; do
  libs+=("$kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib")
done
lib_flags=()
for lib in "${libs[@]}" "$kit/sg13g2_io/lib/sg13g2_io_dummy.lib"; do
  lib_flags+=(--lib "$lib")
done

# Write the reference
echo "eqcheck: writing the reference from $reference, LANES=$lanes"
cd "$reference"
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
"$SYNTH" ref --top courser_chip -G "LANES=$lanes" "${lib_flags[@]}" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${files[@]}" > "$work/ref.log" 2>&1 \
  || { tail -20 "$work/ref.log"; exit 1; }
cd "$root"

# Copy the netlist with scan held off
# The RTL ties scan_out low and the stitching wires it to the chains, so the scan output pads are
# driven low in the copy, as in the RTL. The checker compares pads at their pins like macros, so
# a constant on the scan_en pin would stop at its pad; the scan enable of every scan flop is tied
# low in the copy instead, and its scan data input too, which a flop with its scan enable low never
# reads. Only the functional mode is compared. With the scan data left on the chains, the lockup
# latches between clock domains had no partner in the RTL, and the search for a register relation
# had not ended after 38 minutes, where the synthesized netlist passed in a minute.
# With EQUIV_GATES=as_enables the test enable of every clock gate is tied low as well, once it is
# seen to come from the scan_en pad through buffers and inverter pairs alone.
copy_netlist() {
  echo "eqcheck: copying $1"
  python3 - "$1" "$2" "$clock_gates" "${3:-}" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
pad = re.compile(r"(sg13g2_IOPadOut4mA\s+u_pad_scan_out_\d+\s*\(.*?\.c2p\()([^()]*?)(\))", re.S)
text, count = pad.subn(r"\g<1>1'b0\g<3>", text)
if count != 8:
    sys.exit(f"eqcheck: found {count} scan_out pads in the netlist, not 8")
tied = {}
for pin in ("SCE", "SCD"):
    flop = re.compile(rf"(sg13g2_sdfrbpq?_\d\s[^;]*?\.{pin}\()([^()]*?)(\))", re.S)
    text, tied[pin] = flop.subn(r"\g<1>1'b0\g<3>", text)
if tied["SCD"] != tied["SCE"]:
    sys.exit(f"eqcheck: {tied['SCE']} scan enables but {tied['SCD']} scan data inputs tied")
print(f"eqcheck: {tied['SCE']} scan flops held in functional mode")

# Trace each clock gate's test enable back to the scan_en pad
if sys.argv[3] == "as_enables":
    source = re.search(r"sg13g2_IOPadIn\s+u_pad_scan_en\s*\(.*?\.p2c\(([^()]*?)\)", text, re.S)
    if not source:
        sys.exit("eqcheck: found no scan_en pad in the netlist")
    drivers = {}
    for cell, body in re.findall(r"(sg13g2_(?:buf|inv)_\d+)\s+\S+\s*\((.*?)\);", text, re.S):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
        drivers[pins.get("X", pins.get("Y"))] = (pins["A"], cell.startswith("sg13g2_inv"))
    gate = re.compile(r"(sg13g2_slgcp_\d\s+(\S+)\s*\([^;]*?\.SCE\()([^()]*?)(\))", re.S)
    for _, name, net, _ in gate.findall(text):
        inverted = False
        net = net.strip()
        if net == "1'b0":
            continue
        while net != source[1].strip() and net in drivers:
            net, inverting = drivers[net]
            inverted ^= inverting
        if net != source[1].strip() or inverted:
            sys.exit(f"eqcheck: the test enable of clock gate {name} does not come from scan_en")
    text, gates = gate.subn(r"\g<1>1'b0\g<4>", text)
    print(f"eqcheck: {gates} clock gates held in functional mode")

# Name registers alike whether or not a clock gate took over their enable
if sys.argv[4] == "names":
    text, renamed = re.subn(r"\$_DFFE_(\w+?)[PN]_ ", r"$_DFF_\1_ ", text)
    print(f"eqcheck: {renamed} enabled registers renamed")
open(sys.argv[2], "w").write(text)
PYTHON
}
copy_netlist "$synthesized" "$work/in/net.v"

# Let an x of the RTL match any value where the reference holds one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.findings"; then
  golden_x=dont_care
fi

# Copy the stages that guide the search
cp -r "$stages" "$work/in/stages"

# Write the keys that both jobs share
# The corner cells have no pins and no timing view, and the checker refuses the stand-in library
# that holds them, so they are dropped. Three clocks make the pulse rule unusable, so glitches and
# crossings are left to the crossing check and the testbench. scan_en and test_mode are held at 0
# to compare the functional mode.
shared_keys() {
  local separator=""
  echo "verilog_design1_top: 'courser_chip'"
  echo "verilog_design2_top: 'courser_chip'"
  printf "liberty_files: ["
  for lib in "${libs[@]}"; do
    printf "%s'%s'" "$separator" "$lib"
    separator=", "
  done
  echo "]"
  echo "clock: ['clk', 'smp_clk', 'tck']"
  echo "control_rule: off"
  echo "clock_gates: $clock_gates"
  echo "constants: {scan_en: 0, test_mode: 0}"
  echo "ignored_cells: ['sg13g2_Corner']"
  echo "threads: $THREADS"
  echo "budget_wall_s: 3600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
}

# Write the job
# Registers are compared from the reset on, since those that reset to 1 are stored inverted (the
# kit has no flop with a set pin that has a scan twin) and x of the RTL may take any value.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  shared_keys
  echo "mode: replace"
  echo "reset: {rst_n: 0, smp_rst_n: 0, trst_n: 0}"
  echo "reset_cycles: 4"
  echo "golden_x: $golden_x"
  echo "coarse_cells: true"
  echo "hints: ['in/stages']"
} > "$work/job.yaml"

# Run one proof in its folder
prove() {
  local folder=$1 what=$2 status=0
  echo "eqcheck: proving $what, working in $folder"
  cd "$folder"
  "$EQUIV" --config job.yaml > run.log 2>&1 || status=$?
  tail -5 run.log
  if [ "$status" -eq 1 ]; then
    python3 - <<'PYTHON' || true
import json
import re

point = json.load(open("report.json"))["comparison"]["differences"][0]["golden"]
print("eqcheck: first difference at", re.sub(r"\$_\w+?_(:|$)", r"\1", point))
PYTHON
  fi
  cd "$root"
  if [ "$status" -ne 0 ]; then
    echo "eqcheck: FAIL (exit $status): $what" >&2
    exit 1
  fi
}
rtl_name="the RTL"
if [ "$reference" != . ]; then
  rtl_name="the RTL in $reference"
fi
prove "$work" "$synthesized against $rtl_name"

# Prove the netlist against the synthesized netlist, register by register
# Both copies hold the scan enables low, as above. The registers keep the names that synthesis
# gave them, so they are paired one to one and compared from the first frame, which is stricter
# than the reset-based comparison with the RTL; the chain of the two proofs then holds from the
# RTL to the netlist.
# Synthesis names a register after the cell that it first inferred, so a register whose enable a
# clock gate took over loses the E of its $_DFFE_ suffix. With clock gates as enables both copies
# drop that E. Paired by name, a register that loads differently then ends as 'not equivalent';
# paired only by behaviour it ended as no answer.
if [ "$synthesized" != "$netlist" ]; then
  step=$work/netlist
  mkdir -p "$step/in"
  if [ "$clock_gates" = as_enables ]; then
    copy_netlist "$synthesized" "$step/in/synthesized.v" names
    copy_netlist "$netlist" "$step/in/net.v" names
  else
    cp "$work/in/net.v" "$step/in/synthesized.v"
    copy_netlist "$netlist" "$step/in/net.v"
  fi
  {
    echo "input_paths:"
    echo "  - ['in/synthesized.v']"
    echo "  - ['in/net.v']"
    shared_keys
    echo "mode: strict"
  } > "$step/job.yaml"
  prove "$step" "$netlist against $synthesized"
fi
echo "eqcheck: PASS"
