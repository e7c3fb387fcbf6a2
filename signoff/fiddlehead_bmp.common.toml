# MODES

[[mode]]
name = "func"
sdc = ["constraints/fiddlehead_bmp.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fiddlehead_bmp.shift.sdc"]

# MACROS

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

# SCAN

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into sixteen chains after floorplan and global placement"

# CROSSINGS

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["core_reset.stage1"]
reason = "the core reset port is asynchronous and reaches only its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["mrx_rst_n*"]
to = ["lane[*].source.member_core_reset.stage1", "lane[*].source.member_reset.stage1"]
reason = "each member reset port is asynchronous and reaches only its synchronizers in the member clock and in core_clk"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["reg_reset.stage1"]
reason = "the register-port reset is asynchronous and reaches only its reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].source.fifo.write_gray", "lane[*].source.fifo.read_gray", "lane[*].source.fifo.read_pointer", "lane[*].source.fifo.write_pointer"]
reason = "FIFO pointers cross in Gray code, one bit into each two-flop synchronizer; the top bit of each binary pointer is the same register as the Gray code's"

[[crossing]]
scheme = "synchroniser"
from = ["lane[*].source.fifo.flush_request", "lane[*].source.fifo.flush_ack", "lane[*].source.fifo.write_overflow_toggle", "lane[*].source.fifo.write_armed"]
reason = "flush request and acknowledge are levels of a four-phase handshake, write_armed is a level that a member reset clears and the first flush after it sets, and the write overflow is a toggle"

[[crossing]]
scheme = "synchroniser"
from = ["register_port.req_level", "registers.ack_level"]
reason = "register request and acknowledge are levels of a four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["register_port.req_we", "register_port.req_addr", "register_port.req_wdata"]
to = ["registers.access_we", "registers.access_addr", "registers.access_wdata"]
reason = "held stable by the handshake while the request is up, captured once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["registers.ack_rdata"]
to = ["register_port.reg_rdata"]
reason = "held stable while the acknowledge is up, captured once the synchronized acknowledge is seen"
