[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the flow's run-time copies carry antenna gate areas on the input pins
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# the ready of the west stream goes back to the frame-buffer reader, which abuts; the
# specification budgets only the input side, and the plan gives the ready the same 5.3 ns
[[timing.port]]
name = ["in_ready"]
modes = ["func"]
output_ns = [0.0, 5.3]

[[timing.macro_pin]]
name = ["*/addr0*", "*/addr1*", "*/wmask0*"]
reason = "the SRAM views set 0.04 ns on address and mask pins, which no cell of the kit meets; the constraints hold them to 0.5 ns"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the placement stages"

# handshake toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.command_request", "u_control.command_acknowledge"]
reason = "request and acknowledge toggles of the ring handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.command_word"]
to = ["u_control.command"]
reason = "the command word is held from the request toggle until the acknowledge, and the core loads it when the synchronized request changes"

[[crossing]]
scheme = "qualified"
from = ["u_control.response_data", "u_control.response_error"]
to = ["u_ring.response_held", "u_ring.response_failed"]
reason = "the response is held from before the acknowledge toggle until the next request, and the ring loads it when the synchronized acknowledge changes"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_first", "u_core_reset.stage_last"]
reason = "core reset input, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_first", "u_ring_reset.stage_last"]
reason = "ring reset input, asserted asynchronously and released through the ring reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_last", "u_ring_reset.stage_last"]
reason = "each domain's synchronized reset clears a two-flop synchronizer in the other domain, whose output the other domain uses as its view of that reset. The core reset also clears the ring's core_ready directly, and its fall reaches the capture of the two status bits and the update decode through logic on a path that no timing check covers (about 9 ns at ss). The status goes from 0 to 3 on two paths of different length, so a capture at a ring_clk edge within that delay of the fall may return any status, and an update at that edge is never executed but may leave the sticky error unchanged and may set the last address (Rebinner interface, section Core reset alone)"
