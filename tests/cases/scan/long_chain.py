#!/usr/bin/env python3
import sys

flops = int(sys.argv[1]) if len(sys.argv) > 1 else 601
print("module long_chain (clk_core, scan_en, test_mode, scan_in, scan_out);")
print(" input clk_core;\n input scan_en;\n input test_mode;\n input [0:0] scan_in;\n output [0:0] scan_out;")
print(" wire [%d:0] q;" % (flops - 1))
for index in range(flops):
    source = "scan_in[0]" if index == 0 else "q[%d]" % (index - 1)
    print(" SDFHx1_ASAP7_75t_R flop_%d (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(%s), .QN(q[%d]));"
          % (index, source, index))
print(" BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q[%d]), .Y(scan_out[0]));" % (flops - 1))
print("endmodule")
