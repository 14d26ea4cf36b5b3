import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--reference", required=True)
parser.add_argument("--capture-flops", type=int, required=True)
args = parser.parse_args()

report = json.load(open(args.report))
netlist = open(args.netlist).read()
registers = report["registers"]
counted = report["counted"]

flop = r"\$_[A-Z0-9_]*DFF[A-Z0-9_]*_ "
flops = len(re.findall(flop, netlist))
capture = len(re.findall(r"u_lb_(?:ref|tgt)\.capture_[ab]\[[0-9]+\]" + flop, netlist))
reference_bits = sum(int(width) for width in re.findall(
    r"\\\$dff\s+#\(\s*\.CLK_POLARITY\(1'h1\),\s*\.WIDTH\(32'd([0-9]+)\)", open(args.reference).read()))

print(f"claim: {report['claim']}")
print(f"registers paired one to one: {registers['paired']} of the {flops} flip-flops of the netlist, "
      f"{capture} of them capture flops of u_lb_ref and u_lb_tgt")
print(f"stores without a partner: {registers['unpaired'][0]} in release 1.7, {registers['unpaired'][1]} in the netlist; "
      f"release 1.7 has {reference_bits} flop bits, {reference_bits - registers['paired']} more than are paired")
print(f"clock gates taken as enables: {report['opened_count'][0]} in release 1.7, {report['opened_count'][1]} in the netlist")
print(f"compared: {counted['outputs_compared']} outputs, {counted['box_pins_compared']} macro pins "
      f"and the next state of every paired register")
print("capture gates: release 1.7 and rtl/ load the capture flops where read_done & datapath_en opens one gate on clk.")
print("  The gates are taken as the flops' enables, so the")
print("  proof covers the cycles in which the capture flops load, with scan_en at 0. It does not cover scan_en at 1")
print("  nor the pulses and glitches of the gated clocks (control_rule: off). The clock gate checker's capture")
print("  assertion compares those pulse by pulse in simulation, which is not a proof.")

# every flop of the netlist must have its partner, the capture flops among them
if registers["paired"] != flops or capture != args.capture_flops:
    print(f"FAIL: {registers['paired']} paired of {flops} flip-flops, {capture} capture flops "
          f"where {args.capture_flops} are expected")
    sys.exit(1)
