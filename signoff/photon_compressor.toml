include = "signoff/photon_compressor.limits.toml"
design = "design.json"

[files]
synth = "build/synth/photon_compressor.v"
def = "build/final/photon_compressor.def"
gds = "build/final/photon_compressor.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[timing.macro_pin]]
name = ["*u_stripe_row*/addr0*", "*u_stripe_row*/wmask0*", "*u_stripe_row*/addr1*",
        "*u_stripe_north*/addr0*", "*u_stripe_north*/wmask0*", "*u_stripe_north*/addr1*",
        "*u_segment*/addr0*", "*u_segment*/wmask0*", "*u_segment*/addr1*"]
reason = "the SRAM views limit address and mask slew to 0.04 ns, which no cell of the kit meets; these pins are held to the SDC's 1.5 ns"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "each domain's reset is asserted asynchronously and released through its two-flop reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronisers, so each raw reset reaches every register of its domain; the tester holds the resets steady while it clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.u_*_crossing.src_req", "u_control.u_*_crossing.dst_ack"]
reason = "request and acknowledge of the configuration and counter handshakes, each through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_control.u_*_crossing.src_hold"]
reason = "the holding register loads only while request and synchronised acknowledge are low, and the receiver captures it one cycle after the synchronised request rises"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement, so scan_in and scan_out are joined only in the layout"

[[goal]]
figure = "clock_latency_ns"
max = 3.5

[power]
sources = {}
