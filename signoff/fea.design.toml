# The block's macros, inserted scan, power workload and clock-domain
# crossings, which every configuration of fea includes. Each configuration
# names its own design description, since the flush edge ECO reads a
# patched copy of the RTL.
patience = 4

[[macro]]
name = "fakeregfile_128x64"
model = ["sram/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sram/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sram/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload,seed=1"

# Clock-domain crossings (the specification, "Crossings")
[[crossing]]
scheme = "synchroniser"
from = ["u_core_regs.cfg_valid", "u_core_regs.u_port.ack",
        "u_quad_a.u_regs.cfg_valid", "u_quad_a.u_regs.u_port.ack",
        "u_quad_b.u_regs.cfg_valid", "u_quad_b.u_regs.u_port.ack",
        "u_ring.g_quad[*].u_channel.req", "u_ring.u_core_channel.req",
        "u_fifo_a.wr_gray", "u_fifo_a.rd_gray", "u_fifo_b.wr_gray", "u_fifo_b.rd_gray",
        "u_fifo_a.wr_bin[3]", "u_fifo_a.rd_bin[3]", "u_fifo_b.wr_bin[3]", "u_fifo_b.rd_bin[3]"]
reason = "levels of the four-phase register handshake and configuration valid, and the flag FIFOs' Gray pointers, each bit through a two-flop sync_bit; synthesis merged each pointer's Gray top bit with the equal top bit of its binary count"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rxa_rst_n", "rxb_rst_n", "ring_rst_n"]
to = ["u_rst_core.meta", "u_rst_rxa.meta", "u_rst_rxb.meta", "u_rst_ring.meta"]
reason = "each reset pin is asserted asynchronously and released through its domain's three-flop reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_rst_core.rst", "u_rst_rxa.rst", "u_rst_rxb.rst",
        "u_fifo_a.rd_hold_q", "u_fifo_a.wr_hold_q", "u_fifo_b.rd_hold_q", "u_fifo_b.wr_hold_q"]
reason = "each flag FIFO side's reset and its registered hold reach the other side only through a two-flop sync_bit, which holds that side while either is in reset"

[[crossing]]
scheme = "qualified"
from = ["u_core_regs.u_port.rdata", "u_core_regs.u_port.err",
        "u_quad_a.u_regs.u_port.rdata", "u_quad_a.u_regs.u_port.err",
        "u_quad_b.u_regs.u_port.rdata", "u_quad_b.u_regs.u_port.err"]
to = ["u_ring.frame", "u_ring.response_error"]
reason = "read data and error are held by the register port from before it raises ack until req falls, and the ring takes them only after the synchronized ack"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_core_channel.addr", "u_ring.u_core_channel.op", "u_ring.u_core_channel.load_value",
        "u_ring.g_quad[*].u_channel.addr", "u_ring.g_quad[*].u_channel.op", "u_ring.g_quad[*].u_channel.load_value"]
to = ["u_core_regs.u_port.cmd_addr", "u_core_regs.u_port.cmd_op", "u_core_regs.u_port.cmd_wdata",
      "u_quad_a.u_regs.u_port.cmd_addr", "u_quad_a.u_regs.u_port.cmd_op", "u_quad_a.u_regs.u_port.cmd_wdata",
      "u_quad_b.u_regs.u_port.cmd_addr", "u_quad_b.u_regs.u_port.cmd_op", "u_quad_b.u_regs.u_port.cmd_wdata"]
reason = "command operands are held by the ring channel from before it raises req until ack is seen, and the port takes them only after the synchronized req"

[[crossing]]
scheme = "qualified"
from = ["u_fifo_a.storage", "u_fifo_b.storage", "u_fifo_a.storage_break", "u_fifo_b.storage_break"]
to = ["u_fifo_a.rd_word", "u_fifo_b.rd_word", "u_fifo_a.rd_break", "u_fifo_b.rd_break"]
reason = "a FIFO word and its loss mark are written before the write pointer moves, and read only once the synchronized Gray pointer shows them"
