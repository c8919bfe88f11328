include = "signoff/roslyn_eq.limits.toml"
design = "design.json"
patience = 4

# the flow folder, which make passes as FLOW
[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
odb = "$flow/final.odb"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# run-time copies of the kit's LEFs with a gate area on each input pin, written by
# flow/tech/setup.py, so that antenna checks see the macro inputs
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/tech/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/tech/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones and the chains are stitched after placement"

[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the SRAM views ask for a 0.04 ns input slew on address and mask pins, which no cell of the kit drives; sign-off holds them to the constraints' 1.5 ns, since an SDC limit reaches only ports, clocks and the whole design, and the flow's views hold them to 0.75 ns, which make check-sram-slew reads on the routed database"

# clock-domain crossings of the antenna FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray[*]_reg", "u_fifo.wr_bin[3]_reg", "u_fifo.rd_gray[*]_reg", "u_fifo.rd_bin[3]_reg", "u_fifo.drop_gray[*]_reg", "u_fifo.drop_bin[15]_reg"]
stages = 3
reason = "Gray-coded write and read pointers and drop count, each bit through a three-flop roslyn_sync, one more than the other domain's reset; synthesis keeps the top bit of each count once, for its binary and Gray forms"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core.stage1_reg", "u_rst_core.stage2_reg"]
reason = "asynchronous reset input, released through its own roslyn_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_ant_n"]
to = ["u_rst_ant.stage1_reg", "u_rst_ant.stage2_reg"]
reason = "asynchronous reset input, released through its own roslyn_reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.ant_up[1]_reg", "u_fifo.write_live_reg", "u_fifo.core_up_reg"]
to = ["u_fifo.u_ant_in_core.stage1_reg", "u_fifo.u_write_in_core.stage1_reg", "u_fifo.u_core_in_ant.stage1_reg"]
reason = "the antenna domain's synchronised reset, exported with a late release, and its write side's held state are synchronised into the core domain, and the core side's up state into the antenna domain; each half of the FIFO is cleared and held at its own edges, so that the FIFO is reset as a unit"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.storage[*][*]_reg"]
reason = "FIFO words are read only below the synchronised write pointer, and the storage is written only above the synchronised read pointer"

# port bits that the interface specification holds constant or leaves unused
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp", "axi_rdata[24]", "axi_rdata[26]", "axi_rdata[27]", "axi_rdata[29]", "axi_rdata[31]", "sym_data[31]"]
reason = "AXI responses are always OKAY, no register holds these read data bits, which read as zero, and bit 31 of a soft-symbol word is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"]
reason = "registers are whole words at word addresses, and no register takes write data above bit 23"
