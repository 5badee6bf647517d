include = ["signoff/vma.limits.toml", "signoff/vma_$revision.toml"]
name = "vma-$revision"
patience = 4

[vars]
revision = "base"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/vma/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["memory*/addr0*", "memory*/addr1*", "memory*/wmask0*"]
reason = "the macro's typical-only Liberty asks 0.04 ns of input slew at these pins, which no sky130_fd_sc_hd driver gives at ss_100C_1v60; they are held to the design's 1.5 ns limit in the SDC"

[[mode]]
name = "func"
sdc = ["constraints/vma_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vma_shift.sdc"]

[[inserted]]
hold = { north_scan_en = 0, north_scan_mode = 0 }
ports = ["north_scan_in*", "north_scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement; the RTL declares their ports and ties the outputs low"

[[crossing]]
scheme = "synchroniser"
from = ["ring.request", "ring.acknowledge", "ring.core_ready"]
reason = "the ring crossing's request and acknowledge levels and the core's out-of-reset state, each through a two-flop vma_sync in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["ring.bundle_write", "ring.bundle_address", "ring.bundle_data"]
reason = "the ring side loads the request bundle at the ring_clk edge that raises its request and holds it while the request is high; the core side uses its held copy from the clk edge at which the synchronized request rises, one core period after the first stage sampled the request, so the bundle paths are bounded by half a core period (6.25 ns) and scripts/check_clock_tree.tcl checks that the held copy's setup time and the clock skews between the registers fit in the other half"

[[crossing]]
scheme = "qualified"
from = ["ring.response_data", "ring.response_core_reset"]
reason = "the core side loads the response bundle at the clk edge that raises its acknowledge and holds it while the acknowledge is high; the ring side loads it at the ring_clk edge after the one at which the synchronized acknowledge rises, two ring periods after the first stage sampled the acknowledge, which the 12.5 ns bound of the paths leaves far inside"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset passes vma_reset_sync on clk for both its assertion and its release"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset clears the ring synchronizer at once and is released through it on ring_clk"
