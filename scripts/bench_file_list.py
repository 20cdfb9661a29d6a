"""Bench file list"""

import json
import os
import sys

# Read the arguments
design_file, rtl_folder, output_file = sys.argv[1:4]
design = json.load(open(design_file))
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")

# List the models, the RTL and the bench
lines = ["+define+FUNCTIONAL", "--timescale 1ns/1ps"]
lines.append(os.path.join(sram, "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"))
lines.append(os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist.v"))
lines.append("tb/sg13g2_slgcp_1.v")
lines += [os.path.join(rtl_folder, os.path.basename(name)) for name in design["files"]]
lines += design["bench"]["files"]

# Write the list
with open(output_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"bench_file_list: {len(lines)} entries in {output_file}")
