#!/usr/bin/env python3
"""Job file for the equivalence check of the stitched netlist against the RTL."""

import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eq_job.py TOP LIBERTY...")
    top = sys.argv[1]
    libs = ", ".join(f"'{lib}'" for lib in sys.argv[2:])
    print(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{top}'
verilog_design2_top: '{top}'
liberty_files: [{libs}]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {{scan_en: 0}}
hints: ['in/stages']
report_json: 'report.json'
log_file: 'eqcheck.log'
budget_wall_s: 1800
threads: 4""")


if __name__ == "__main__":
    main()
