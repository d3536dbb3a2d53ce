include = "signoff/photon_compressor_full_rate.limits.toml"
design = "$build/full_rate/src/$design_file"

# The build folder, which make passes as BUILD
[vars]
build = "build"
# design_dense.json runs the dense bench alone, for power and IR from its activity
design_file = "design.json"

[files]
synth = "$build/full_rate/final/photon_compressor_synth.v"
def = "$build/full_rate/final/photon_compressor.def"
gds = "$build/full_rate/final/photon_compressor.gds"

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
lef = "$build/full_rate/macros/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$build/full_rate/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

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

# Spare cells: every input is on its cluster's tie cell and every output is
# open. The structure check finds no constant output or unread input in them,
# and an [[allow]] entry that matches no finding fails that check, so none is
# listed for the spares.

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan and the chains are stitched after global placement, so scan_in and scan_out are joined only in the layout"

# Every plane of 16 stripes coded, cut or sent raw, compared word for word
[[extra_bench]]
top = "photon_compressor_dense_tb"
files = ["tests/dense/photon_compressor_dense_tb.sv"]
defines = ["PHOTON_COMPRESSOR_LANES=8"]
timescale = "1ns/1ps"
plusargs = ["+test=dense", "+test=dense +seed=5 +pix_gap=80 +out_gap=20"]

# The outline, pins and pin order of the four-lane channel
[frozen]
start = "$build/final/photon_compressor.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the derivative drops into the concentrator's floorplan in place of the four-lane channel, so its die, pins and pin order are those of release 1.0's routed layout"

# Feed points where the chip's met5 straps cross the block's met4 straps,
# written by flow/power_sources.tcl when the grid is built
[power]
sources.VDD = [
  ["met4", 37.260, 45.00], ["met4", 64.400, 45.00], ["met4", 91.540, 45.00], ["met4", 118.680, 45.00], ["met4", 145.820, 45.00], ["met4", 172.960, 45.00], ["met4", 200.100, 45.00], ["met4", 715.760, 45.00], ["met4", 742.900, 45.00], ["met4", 1231.420, 45.00], ["met4", 1258.560, 45.00], ["met4", 1285.700, 45.00], ["met4", 1312.840, 45.00], ["met4", 1339.980, 45.00], ["met4", 1367.120, 45.00], ["met4", 1394.260, 45.00], ["met4", 1421.400, 45.00], ["met4", 1448.540, 45.00], ["met4", 1475.680, 45.00], ["met4", 1502.820, 45.00], ["met4", 1529.960, 45.00], ["met4", 1557.100, 45.00], ["met4", 1584.240, 45.00], ["met4", 1611.380, 45.00], ["met4", 1638.520, 45.00], ["met4", 1665.660, 45.00], ["met4", 1692.800, 45.00], ["met4", 1719.940, 45.00], ["met4", 1747.080, 45.00], ["met4", 1774.220, 45.00], ["met4", 1801.360, 45.00], ["met4", 1828.500, 45.00], ["met4", 1855.640, 45.00], ["met4", 1882.780, 45.00], ["met4", 1909.920, 45.00], ["met4", 1937.060, 45.00], ["met4", 1964.200, 45.00], ["met4", 1991.340, 45.00], ["met4", 2018.480, 45.00], ["met4", 2045.620, 45.00], ["met4", 2072.760, 45.00], ["met4", 2099.900, 45.00], ["met4", 2127.040, 45.00], ["met4", 2154.180, 45.00], ["met4", 2181.320, 45.00], ["met4", 2208.460, 45.00], ["met4", 2235.600, 45.00], ["met4", 2262.740, 45.00], ["met4", 2289.880, 45.00], ["met4", 2317.020, 45.00], ["met4", 2344.160, 45.00], ["met4", 2371.300, 45.00], ["met4", 2398.440, 45.00], ["met4", 2425.580, 45.00], ["met4", 2452.720, 45.00], ["met4", 2479.860, 45.00], ["met4", 2507.000, 45.00], ["met4", 2534.140, 45.00], ["met4", 2561.280, 45.00], ["met4", 2588.420, 45.00], ["met4", 2615.560, 45.00], ["met4", 2642.700, 45.00], ["met4", 2669.840, 45.00], ["met4", 2696.980, 45.00], ["met4", 2724.120, 45.00], ["met4", 2751.260, 45.00], ["met4", 2778.400, 45.00], ["met4", 2805.540, 45.00], ["met4", 2832.680, 45.00], ["met4", 2859.820, 45.00], ["met4", 2886.960, 45.00], ["met4", 2914.100, 45.00], ["met4", 2941.240, 45.00], ["met4", 2968.380, 45.00], ["met4", 2995.520, 45.00], ["met4", 3022.660, 45.00], ["met4", 3049.800, 45.00], ["met4", 3076.940, 45.00], ["met4", 3104.080, 45.00], ["met4", 3131.220, 45.00], ["met4", 3158.360, 45.00],
  ["met4", 37.260, 225.00], ["met4", 64.400, 225.00], ["met4", 91.540, 225.00], ["met4", 118.680, 225.00], ["met4", 145.820, 225.00], ["met4", 172.960, 225.00], ["met4", 200.100, 225.00], ["met4", 715.760, 225.00], ["met4", 742.900, 225.00], ["met4", 1231.420, 225.00], ["met4", 1258.560, 225.00], ["met4", 1285.700, 225.00], ["met4", 1312.840, 225.00], ["met4", 1339.980, 225.00], ["met4", 1367.120, 225.00], ["met4", 1394.260, 225.00], ["met4", 1421.400, 225.00], ["met4", 1448.540, 225.00], ["met4", 1475.680, 225.00], ["met4", 1502.820, 225.00], ["met4", 1529.960, 225.00], ["met4", 1557.100, 225.00], ["met4", 1584.240, 225.00], ["met4", 1611.380, 225.00], ["met4", 1638.520, 225.00], ["met4", 1665.660, 225.00], ["met4", 1692.800, 225.00], ["met4", 1719.940, 225.00], ["met4", 1747.080, 225.00], ["met4", 1774.220, 225.00], ["met4", 1801.360, 225.00], ["met4", 1828.500, 225.00], ["met4", 1855.640, 225.00], ["met4", 1882.780, 225.00], ["met4", 1909.920, 225.00], ["met4", 1937.060, 225.00], ["met4", 1964.200, 225.00], ["met4", 1991.340, 225.00], ["met4", 2018.480, 225.00], ["met4", 2045.620, 225.00], ["met4", 2072.760, 225.00], ["met4", 2099.900, 225.00], ["met4", 2127.040, 225.00], ["met4", 2154.180, 225.00], ["met4", 2181.320, 225.00], ["met4", 2208.460, 225.00], ["met4", 2235.600, 225.00], ["met4", 2262.740, 225.00], ["met4", 2289.880, 225.00], ["met4", 2317.020, 225.00], ["met4", 2344.160, 225.00], ["met4", 2371.300, 225.00], ["met4", 2398.440, 225.00], ["met4", 2425.580, 225.00], ["met4", 2452.720, 225.00], ["met4", 2479.860, 225.00], ["met4", 2507.000, 225.00], ["met4", 2534.140, 225.00], ["met4", 2561.280, 225.00], ["met4", 2588.420, 225.00], ["met4", 2615.560, 225.00], ["met4", 2642.700, 225.00], ["met4", 2669.840, 225.00], ["met4", 2696.980, 225.00], ["met4", 2724.120, 225.00], ["met4", 2751.260, 225.00], ["met4", 2778.400, 225.00], ["met4", 2805.540, 225.00], ["met4", 2832.680, 225.00], ["met4", 2859.820, 225.00], ["met4", 2886.960, 225.00], ["met4", 2914.100, 225.00], ["met4", 2941.240, 225.00], ["met4", 2968.380, 225.00], ["met4", 2995.520, 225.00], ["met4", 3022.660, 225.00], ["met4", 3049.800, 225.00], ["met4", 3076.940, 225.00], ["met4", 3104.080, 225.00], ["met4", 3131.220, 225.00], ["met4", 3158.360, 225.00],
  ["met4", 37.260, 405.00], ["met4", 64.400, 405.00], ["met4", 91.540, 405.00], ["met4", 118.680, 405.00], ["met4", 145.820, 405.00], ["met4", 172.960, 405.00], ["met4", 200.100, 405.00], ["met4", 715.760, 405.00], ["met4", 742.900, 405.00], ["met4", 1231.420, 405.00], ["met4", 1258.560, 405.00], ["met4", 1285.700, 405.00], ["met4", 1312.840, 405.00], ["met4", 1339.980, 405.00], ["met4", 1367.120, 405.00], ["met4", 1394.260, 405.00], ["met4", 1421.400, 405.00], ["met4", 1448.540, 405.00], ["met4", 1475.680, 405.00], ["met4", 1502.820, 405.00], ["met4", 1529.960, 405.00], ["met4", 1557.100, 405.00], ["met4", 1584.240, 405.00], ["met4", 1611.380, 405.00], ["met4", 1638.520, 405.00], ["met4", 1665.660, 405.00], ["met4", 1692.800, 405.00], ["met4", 1719.940, 405.00], ["met4", 1747.080, 405.00], ["met4", 1774.220, 405.00], ["met4", 1801.360, 405.00], ["met4", 1828.500, 405.00], ["met4", 1855.640, 405.00], ["met4", 1882.780, 405.00], ["met4", 1909.920, 405.00], ["met4", 1937.060, 405.00], ["met4", 1964.200, 405.00], ["met4", 1991.340, 405.00], ["met4", 2018.480, 405.00], ["met4", 2045.620, 405.00], ["met4", 2072.760, 405.00], ["met4", 2099.900, 405.00], ["met4", 2127.040, 405.00], ["met4", 2154.180, 405.00], ["met4", 2181.320, 405.00], ["met4", 2208.460, 405.00], ["met4", 2235.600, 405.00], ["met4", 2262.740, 405.00], ["met4", 2289.880, 405.00], ["met4", 2317.020, 405.00], ["met4", 2344.160, 405.00], ["met4", 2371.300, 405.00], ["met4", 2398.440, 405.00], ["met4", 2425.580, 405.00], ["met4", 2452.720, 405.00], ["met4", 2479.860, 405.00], ["met4", 2507.000, 405.00], ["met4", 2534.140, 405.00], ["met4", 2561.280, 405.00], ["met4", 2588.420, 405.00], ["met4", 2615.560, 405.00], ["met4", 2642.700, 405.00], ["met4", 2669.840, 405.00], ["met4", 2696.980, 405.00], ["met4", 2724.120, 405.00], ["met4", 2751.260, 405.00], ["met4", 2778.400, 405.00], ["met4", 2805.540, 405.00], ["met4", 2832.680, 405.00], ["met4", 2859.820, 405.00], ["met4", 2886.960, 405.00], ["met4", 2914.100, 405.00], ["met4", 2941.240, 405.00], ["met4", 2968.380, 405.00], ["met4", 2995.520, 405.00], ["met4", 3022.660, 405.00], ["met4", 3049.800, 405.00], ["met4", 3076.940, 405.00], ["met4", 3104.080, 405.00], ["met4", 3131.220, 405.00], ["met4", 3158.360, 405.00],
  ["met4", 37.260, 585.00], ["met4", 64.400, 585.00], ["met4", 91.540, 585.00], ["met4", 118.680, 585.00], ["met4", 145.820, 585.00], ["met4", 172.960, 585.00], ["met4", 200.100, 585.00], ["met4", 227.240, 585.00], ["met4", 254.380, 585.00], ["met4", 281.520, 585.00], ["met4", 308.660, 585.00], ["met4", 335.800, 585.00], ["met4", 362.940, 585.00], ["met4", 390.080, 585.00], ["met4", 417.220, 585.00], ["met4", 444.360, 585.00], ["met4", 471.500, 585.00], ["met4", 498.640, 585.00], ["met4", 525.780, 585.00], ["met4", 552.920, 585.00], ["met4", 580.060, 585.00], ["met4", 607.200, 585.00], ["met4", 634.340, 585.00], ["met4", 661.480, 585.00], ["met4", 688.620, 585.00], ["met4", 715.760, 585.00], ["met4", 742.900, 585.00], ["met4", 770.040, 585.00], ["met4", 797.180, 585.00], ["met4", 824.320, 585.00], ["met4", 851.460, 585.00], ["met4", 878.600, 585.00], ["met4", 905.740, 585.00], ["met4", 932.880, 585.00], ["met4", 960.020, 585.00], ["met4", 987.160, 585.00], ["met4", 1014.300, 585.00], ["met4", 1041.440, 585.00], ["met4", 1068.580, 585.00], ["met4", 1095.720, 585.00], ["met4", 1122.860, 585.00], ["met4", 1150.000, 585.00], ["met4", 1177.140, 585.00], ["met4", 1204.280, 585.00], ["met4", 1231.420, 585.00], ["met4", 1258.560, 585.00], ["met4", 1285.700, 585.00], ["met4", 1312.840, 585.00], ["met4", 1339.980, 585.00], ["met4", 1367.120, 585.00], ["met4", 1394.260, 585.00], ["met4", 1421.400, 585.00], ["met4", 1448.540, 585.00], ["met4", 1475.680, 585.00], ["met4", 1502.820, 585.00], ["met4", 1529.960, 585.00], ["met4", 1557.100, 585.00], ["met4", 1584.240, 585.00], ["met4", 1611.380, 585.00], ["met4", 1638.520, 585.00], ["met4", 1665.660, 585.00], ["met4", 1692.800, 585.00], ["met4", 1719.940, 585.00], ["met4", 1747.080, 585.00], ["met4", 1774.220, 585.00], ["met4", 1801.360, 585.00], ["met4", 1828.500, 585.00], ["met4", 1855.640, 585.00], ["met4", 1882.780, 585.00], ["met4", 1909.920, 585.00], ["met4", 1937.060, 585.00], ["met4", 1964.200, 585.00], ["met4", 1991.340, 585.00], ["met4", 2018.480, 585.00], ["met4", 2045.620, 585.00], ["met4", 2072.760, 585.00], ["met4", 2099.900, 585.00], ["met4", 2127.040, 585.00], ["met4", 2154.180, 585.00], ["met4", 2181.320, 585.00], ["met4", 2208.460, 585.00], ["met4", 2235.600, 585.00], ["met4", 2262.740, 585.00], ["met4", 2289.880, 585.00], ["met4", 2317.020, 585.00], ["met4", 2344.160, 585.00], ["met4", 2371.300, 585.00], ["met4", 2398.440, 585.00], ["met4", 2425.580, 585.00], ["met4", 2452.720, 585.00], ["met4", 2479.860, 585.00], ["met4", 2507.000, 585.00], ["met4", 2534.140, 585.00], ["met4", 2561.280, 585.00], ["met4", 2588.420, 585.00], ["met4", 2615.560, 585.00], ["met4", 2642.700, 585.00], ["met4", 2669.840, 585.00], ["met4", 2696.980, 585.00], ["met4", 2724.120, 585.00], ["met4", 2751.260, 585.00], ["met4", 2778.400, 585.00], ["met4", 2805.540, 585.00], ["met4", 2832.680, 585.00], ["met4", 2859.820, 585.00], ["met4", 2886.960, 585.00], ["met4", 2914.100, 585.00], ["met4", 2941.240, 585.00], ["met4", 2968.380, 585.00], ["met4", 2995.520, 585.00], ["met4", 3022.660, 585.00], ["met4", 3049.800, 585.00], ["met4", 3076.940, 585.00], ["met4", 3104.080, 585.00], ["met4", 3131.220, 585.00], ["met4", 3158.360, 585.00], ["met4", 3185.500, 585.00], ["met4", 3212.640, 585.00], ["met4", 3239.780, 585.00], ["met4", 3266.920, 585.00], ["met4", 3294.060, 585.00], ["met4", 3321.200, 585.00], ["met4", 3348.340, 585.00], ["met4", 3375.480, 585.00], ["met4", 3402.620, 585.00], ["met4", 3429.760, 585.00], ["met4", 3456.900, 585.00], ["met4", 3484.040, 585.00], ["met4", 3511.180, 585.00], ["met4", 3538.320, 585.00], ["met4", 3565.460, 585.00], ["met4", 3592.600, 585.00], ["met4", 3619.740, 585.00], ["met4", 3646.880, 585.00], ["met4", 3674.020, 585.00], ["met4", 3701.160, 585.00], ["met4", 3728.300, 585.00], ["met4", 3755.440, 585.00], ["met4", 3782.580, 585.00], ["met4", 3809.720, 585.00], ["met4", 3836.860, 585.00], ["met4", 3864.000, 585.00],
  ["met4", 37.260, 765.00], ["met4", 64.400, 765.00], ["met4", 91.540, 765.00], ["met4", 118.680, 765.00], ["met4", 145.820, 765.00], ["met4", 172.960, 765.00], ["met4", 200.100, 765.00], ["met4", 715.760, 765.00], ["met4", 742.900, 765.00], ["met4", 1231.420, 765.00], ["met4", 1258.560, 765.00], ["met4", 1285.700, 765.00], ["met4", 1774.220, 765.00], ["met4", 1801.360, 765.00], ["met4", 1828.500, 765.00], ["met4", 1855.640, 765.00], ["met4", 1882.780, 765.00], ["met4", 1909.920, 765.00], ["met4", 1937.060, 765.00], ["met4", 1964.200, 765.00], ["met4", 1991.340, 765.00], ["met4", 2018.480, 765.00], ["met4", 2045.620, 765.00], ["met4", 2072.760, 765.00], ["met4", 2099.900, 765.00], ["met4", 2127.040, 765.00], ["met4", 2154.180, 765.00], ["met4", 2181.320, 765.00], ["met4", 2208.460, 765.00], ["met4", 2235.600, 765.00], ["met4", 2262.740, 765.00], ["met4", 2289.880, 765.00], ["met4", 2317.020, 765.00], ["met4", 2344.160, 765.00], ["met4", 2371.300, 765.00], ["met4", 2398.440, 765.00], ["met4", 2425.580, 765.00], ["met4", 2452.720, 765.00], ["met4", 2479.860, 765.00], ["met4", 2507.000, 765.00], ["met4", 2534.140, 765.00], ["met4", 2561.280, 765.00], ["met4", 2588.420, 765.00], ["met4", 2615.560, 765.00], ["met4", 2642.700, 765.00], ["met4", 2669.840, 765.00], ["met4", 2696.980, 765.00], ["met4", 2724.120, 765.00], ["met4", 2751.260, 765.00], ["met4", 2778.400, 765.00], ["met4", 2805.540, 765.00], ["met4", 2832.680, 765.00], ["met4", 2859.820, 765.00], ["met4", 2886.960, 765.00], ["met4", 2914.100, 765.00], ["met4", 2941.240, 765.00], ["met4", 2968.380, 765.00], ["met4", 2995.520, 765.00], ["met4", 3022.660, 765.00], ["met4", 3049.800, 765.00], ["met4", 3076.940, 765.00], ["met4", 3104.080, 765.00], ["met4", 3131.220, 765.00], ["met4", 3158.360, 765.00],
  ["met4", 37.260, 945.00], ["met4", 64.400, 945.00], ["met4", 91.540, 945.00], ["met4", 118.680, 945.00], ["met4", 145.820, 945.00], ["met4", 172.960, 945.00], ["met4", 200.100, 945.00], ["met4", 715.760, 945.00], ["met4", 742.900, 945.00], ["met4", 1231.420, 945.00], ["met4", 1258.560, 945.00], ["met4", 1285.700, 945.00], ["met4", 1774.220, 945.00], ["met4", 1801.360, 945.00], ["met4", 1828.500, 945.00], ["met4", 1855.640, 945.00], ["met4", 1882.780, 945.00], ["met4", 1909.920, 945.00], ["met4", 1937.060, 945.00], ["met4", 1964.200, 945.00], ["met4", 1991.340, 945.00], ["met4", 2018.480, 945.00], ["met4", 2045.620, 945.00], ["met4", 2072.760, 945.00], ["met4", 2099.900, 945.00], ["met4", 2127.040, 945.00], ["met4", 2154.180, 945.00], ["met4", 2181.320, 945.00], ["met4", 2208.460, 945.00], ["met4", 2235.600, 945.00], ["met4", 2262.740, 945.00], ["met4", 2289.880, 945.00], ["met4", 2317.020, 945.00], ["met4", 2344.160, 945.00], ["met4", 2371.300, 945.00], ["met4", 2398.440, 945.00], ["met4", 2425.580, 945.00], ["met4", 2452.720, 945.00], ["met4", 2479.860, 945.00], ["met4", 2507.000, 945.00], ["met4", 2534.140, 945.00], ["met4", 2561.280, 945.00], ["met4", 2588.420, 945.00], ["met4", 2615.560, 945.00], ["met4", 2642.700, 945.00], ["met4", 2669.840, 945.00], ["met4", 2696.980, 945.00], ["met4", 2724.120, 945.00], ["met4", 2751.260, 945.00], ["met4", 2778.400, 945.00], ["met4", 2805.540, 945.00], ["met4", 2832.680, 945.00], ["met4", 2859.820, 945.00], ["met4", 2886.960, 945.00], ["met4", 2914.100, 945.00], ["met4", 2941.240, 945.00], ["met4", 2968.380, 945.00], ["met4", 2995.520, 945.00], ["met4", 3022.660, 945.00], ["met4", 3049.800, 945.00], ["met4", 3076.940, 945.00], ["met4", 3104.080, 945.00], ["met4", 3131.220, 945.00], ["met4", 3158.360, 945.00],
  
]
sources.VSS = [
  ["met4", 23.690, 135.00], ["met4", 50.830, 135.00], ["met4", 77.970, 135.00], ["met4", 105.110, 135.00], ["met4", 132.250, 135.00], ["met4", 159.390, 135.00], ["met4", 186.530, 135.00], ["met4", 702.190, 135.00], ["met4", 729.330, 135.00], ["met4", 1244.990, 135.00], ["met4", 1272.130, 135.00], ["met4", 1299.270, 135.00], ["met4", 1326.410, 135.00], ["met4", 1353.550, 135.00], ["met4", 1380.690, 135.00], ["met4", 1407.830, 135.00], ["met4", 1434.970, 135.00], ["met4", 1462.110, 135.00], ["met4", 1489.250, 135.00], ["met4", 1516.390, 135.00], ["met4", 1543.530, 135.00], ["met4", 1570.670, 135.00], ["met4", 1597.810, 135.00], ["met4", 1624.950, 135.00], ["met4", 1652.090, 135.00], ["met4", 1679.230, 135.00], ["met4", 1706.370, 135.00], ["met4", 1733.510, 135.00], ["met4", 1760.650, 135.00], ["met4", 1787.790, 135.00], ["met4", 1814.930, 135.00], ["met4", 1842.070, 135.00], ["met4", 1869.210, 135.00], ["met4", 1896.350, 135.00], ["met4", 1923.490, 135.00], ["met4", 1950.630, 135.00], ["met4", 1977.770, 135.00], ["met4", 2004.910, 135.00], ["met4", 2032.050, 135.00], ["met4", 2059.190, 135.00], ["met4", 2086.330, 135.00], ["met4", 2113.470, 135.00], ["met4", 2140.610, 135.00], ["met4", 2167.750, 135.00], ["met4", 2194.890, 135.00], ["met4", 2222.030, 135.00], ["met4", 2249.170, 135.00], ["met4", 2276.310, 135.00], ["met4", 2303.450, 135.00], ["met4", 2330.590, 135.00], ["met4", 2357.730, 135.00], ["met4", 2384.870, 135.00], ["met4", 2412.010, 135.00], ["met4", 2439.150, 135.00], ["met4", 2466.290, 135.00], ["met4", 2493.430, 135.00], ["met4", 2520.570, 135.00], ["met4", 2547.710, 135.00], ["met4", 2574.850, 135.00], ["met4", 2601.990, 135.00], ["met4", 2629.130, 135.00], ["met4", 2656.270, 135.00], ["met4", 2683.410, 135.00], ["met4", 2710.550, 135.00], ["met4", 2737.690, 135.00], ["met4", 2764.830, 135.00], ["met4", 2791.970, 135.00], ["met4", 2819.110, 135.00], ["met4", 2846.250, 135.00], ["met4", 2873.390, 135.00], ["met4", 2900.530, 135.00], ["met4", 2927.670, 135.00], ["met4", 2954.810, 135.00], ["met4", 2981.950, 135.00], ["met4", 3009.090, 135.00], ["met4", 3036.230, 135.00], ["met4", 3063.370, 135.00], ["met4", 3090.510, 135.00], ["met4", 3117.650, 135.00], ["met4", 3144.790, 135.00], ["met4", 3171.930, 135.00],
  ["met4", 23.690, 315.00], ["met4", 50.830, 315.00], ["met4", 77.970, 315.00], ["met4", 105.110, 315.00], ["met4", 132.250, 315.00], ["met4", 159.390, 315.00], ["met4", 186.530, 315.00], ["met4", 702.190, 315.00], ["met4", 729.330, 315.00], ["met4", 1244.990, 315.00], ["met4", 1272.130, 315.00], ["met4", 1299.270, 315.00], ["met4", 1326.410, 315.00], ["met4", 1353.550, 315.00], ["met4", 1380.690, 315.00], ["met4", 1407.830, 315.00], ["met4", 1434.970, 315.00], ["met4", 1462.110, 315.00], ["met4", 1489.250, 315.00], ["met4", 1516.390, 315.00], ["met4", 1543.530, 315.00], ["met4", 1570.670, 315.00], ["met4", 1597.810, 315.00], ["met4", 1624.950, 315.00], ["met4", 1652.090, 315.00], ["met4", 1679.230, 315.00], ["met4", 1706.370, 315.00], ["met4", 1733.510, 315.00], ["met4", 1760.650, 315.00], ["met4", 1787.790, 315.00], ["met4", 1814.930, 315.00], ["met4", 1842.070, 315.00], ["met4", 1869.210, 315.00], ["met4", 1896.350, 315.00], ["met4", 1923.490, 315.00], ["met4", 1950.630, 315.00], ["met4", 1977.770, 315.00], ["met4", 2004.910, 315.00], ["met4", 2032.050, 315.00], ["met4", 2059.190, 315.00], ["met4", 2086.330, 315.00], ["met4", 2113.470, 315.00], ["met4", 2140.610, 315.00], ["met4", 2167.750, 315.00], ["met4", 2194.890, 315.00], ["met4", 2222.030, 315.00], ["met4", 2249.170, 315.00], ["met4", 2276.310, 315.00], ["met4", 2303.450, 315.00], ["met4", 2330.590, 315.00], ["met4", 2357.730, 315.00], ["met4", 2384.870, 315.00], ["met4", 2412.010, 315.00], ["met4", 2439.150, 315.00], ["met4", 2466.290, 315.00], ["met4", 2493.430, 315.00], ["met4", 2520.570, 315.00], ["met4", 2547.710, 315.00], ["met4", 2574.850, 315.00], ["met4", 2601.990, 315.00], ["met4", 2629.130, 315.00], ["met4", 2656.270, 315.00], ["met4", 2683.410, 315.00], ["met4", 2710.550, 315.00], ["met4", 2737.690, 315.00], ["met4", 2764.830, 315.00], ["met4", 2791.970, 315.00], ["met4", 2819.110, 315.00], ["met4", 2846.250, 315.00], ["met4", 2873.390, 315.00], ["met4", 2900.530, 315.00], ["met4", 2927.670, 315.00], ["met4", 2954.810, 315.00], ["met4", 2981.950, 315.00], ["met4", 3009.090, 315.00], ["met4", 3036.230, 315.00], ["met4", 3063.370, 315.00], ["met4", 3090.510, 315.00], ["met4", 3117.650, 315.00], ["met4", 3144.790, 315.00], ["met4", 3171.930, 315.00],
  ["met4", 23.690, 495.00], ["met4", 50.830, 495.00], ["met4", 77.970, 495.00], ["met4", 105.110, 495.00], ["met4", 132.250, 495.00], ["met4", 159.390, 495.00], ["met4", 186.530, 495.00], ["met4", 213.670, 495.00], ["met4", 240.810, 495.00], ["met4", 267.950, 495.00], ["met4", 295.090, 495.00], ["met4", 322.230, 495.00], ["met4", 349.370, 495.00], ["met4", 376.510, 495.00], ["met4", 403.650, 495.00], ["met4", 430.790, 495.00], ["met4", 457.930, 495.00], ["met4", 485.070, 495.00], ["met4", 512.210, 495.00], ["met4", 539.350, 495.00], ["met4", 566.490, 495.00], ["met4", 593.630, 495.00], ["met4", 620.770, 495.00], ["met4", 647.910, 495.00], ["met4", 675.050, 495.00], ["met4", 702.190, 495.00], ["met4", 729.330, 495.00], ["met4", 756.470, 495.00], ["met4", 783.610, 495.00], ["met4", 810.750, 495.00], ["met4", 837.890, 495.00], ["met4", 865.030, 495.00], ["met4", 892.170, 495.00], ["met4", 919.310, 495.00], ["met4", 946.450, 495.00], ["met4", 973.590, 495.00], ["met4", 1000.730, 495.00], ["met4", 1027.870, 495.00], ["met4", 1055.010, 495.00], ["met4", 1082.150, 495.00], ["met4", 1109.290, 495.00], ["met4", 1136.430, 495.00], ["met4", 1163.570, 495.00], ["met4", 1190.710, 495.00], ["met4", 1217.850, 495.00], ["met4", 1244.990, 495.00], ["met4", 1272.130, 495.00], ["met4", 1299.270, 495.00], ["met4", 1326.410, 495.00], ["met4", 1353.550, 495.00], ["met4", 1380.690, 495.00], ["met4", 1407.830, 495.00], ["met4", 1434.970, 495.00], ["met4", 1462.110, 495.00], ["met4", 1489.250, 495.00], ["met4", 1516.390, 495.00], ["met4", 1543.530, 495.00], ["met4", 1570.670, 495.00], ["met4", 1597.810, 495.00], ["met4", 1624.950, 495.00], ["met4", 1652.090, 495.00], ["met4", 1679.230, 495.00], ["met4", 1706.370, 495.00], ["met4", 1733.510, 495.00], ["met4", 1760.650, 495.00], ["met4", 1787.790, 495.00], ["met4", 1814.930, 495.00], ["met4", 1842.070, 495.00], ["met4", 1869.210, 495.00], ["met4", 1896.350, 495.00], ["met4", 1923.490, 495.00], ["met4", 1950.630, 495.00], ["met4", 1977.770, 495.00], ["met4", 2004.910, 495.00], ["met4", 2032.050, 495.00], ["met4", 2059.190, 495.00], ["met4", 2086.330, 495.00], ["met4", 2113.470, 495.00], ["met4", 2140.610, 495.00], ["met4", 2167.750, 495.00], ["met4", 2194.890, 495.00], ["met4", 2222.030, 495.00], ["met4", 2249.170, 495.00], ["met4", 2276.310, 495.00], ["met4", 2303.450, 495.00], ["met4", 2330.590, 495.00], ["met4", 2357.730, 495.00], ["met4", 2384.870, 495.00], ["met4", 2412.010, 495.00], ["met4", 2439.150, 495.00], ["met4", 2466.290, 495.00], ["met4", 2493.430, 495.00], ["met4", 2520.570, 495.00], ["met4", 2547.710, 495.00], ["met4", 2574.850, 495.00], ["met4", 2601.990, 495.00], ["met4", 2629.130, 495.00], ["met4", 2656.270, 495.00], ["met4", 2683.410, 495.00], ["met4", 2710.550, 495.00], ["met4", 2737.690, 495.00], ["met4", 2764.830, 495.00], ["met4", 2791.970, 495.00], ["met4", 2819.110, 495.00], ["met4", 2846.250, 495.00], ["met4", 2873.390, 495.00], ["met4", 2900.530, 495.00], ["met4", 2927.670, 495.00], ["met4", 2954.810, 495.00], ["met4", 2981.950, 495.00], ["met4", 3009.090, 495.00], ["met4", 3036.230, 495.00], ["met4", 3063.370, 495.00], ["met4", 3090.510, 495.00], ["met4", 3117.650, 495.00], ["met4", 3144.790, 495.00], ["met4", 3171.930, 495.00], ["met4", 3199.070, 495.00], ["met4", 3226.210, 495.00], ["met4", 3253.350, 495.00], ["met4", 3280.490, 495.00], ["met4", 3307.630, 495.00], ["met4", 3334.770, 495.00], ["met4", 3361.910, 495.00], ["met4", 3389.050, 495.00], ["met4", 3416.190, 495.00], ["met4", 3443.330, 495.00], ["met4", 3470.470, 495.00], ["met4", 3497.610, 495.00], ["met4", 3524.750, 495.00], ["met4", 3551.890, 495.00], ["met4", 3579.030, 495.00], ["met4", 3606.170, 495.00], ["met4", 3633.310, 495.00], ["met4", 3660.450, 495.00], ["met4", 3687.590, 495.00], ["met4", 3714.730, 495.00], ["met4", 3741.870, 495.00], ["met4", 3769.010, 495.00], ["met4", 3796.150, 495.00], ["met4", 3823.290, 495.00], ["met4", 3850.430, 495.00],
  ["met4", 23.690, 675.00], ["met4", 50.830, 675.00], ["met4", 77.970, 675.00], ["met4", 105.110, 675.00], ["met4", 132.250, 675.00], ["met4", 159.390, 675.00], ["met4", 186.530, 675.00], ["met4", 213.670, 675.00], ["met4", 240.810, 675.00], ["met4", 267.950, 675.00], ["met4", 295.090, 675.00], ["met4", 322.230, 675.00], ["met4", 349.370, 675.00], ["met4", 376.510, 675.00], ["met4", 403.650, 675.00], ["met4", 430.790, 675.00], ["met4", 457.930, 675.00], ["met4", 485.070, 675.00], ["met4", 512.210, 675.00], ["met4", 539.350, 675.00], ["met4", 566.490, 675.00], ["met4", 593.630, 675.00], ["met4", 620.770, 675.00], ["met4", 647.910, 675.00], ["met4", 675.050, 675.00], ["met4", 702.190, 675.00], ["met4", 729.330, 675.00], ["met4", 756.470, 675.00], ["met4", 783.610, 675.00], ["met4", 810.750, 675.00], ["met4", 837.890, 675.00], ["met4", 865.030, 675.00], ["met4", 892.170, 675.00], ["met4", 919.310, 675.00], ["met4", 946.450, 675.00], ["met4", 973.590, 675.00], ["met4", 1000.730, 675.00], ["met4", 1027.870, 675.00], ["met4", 1055.010, 675.00], ["met4", 1082.150, 675.00], ["met4", 1109.290, 675.00], ["met4", 1136.430, 675.00], ["met4", 1163.570, 675.00], ["met4", 1190.710, 675.00], ["met4", 1217.850, 675.00], ["met4", 1244.990, 675.00], ["met4", 1272.130, 675.00], ["met4", 1299.270, 675.00], ["met4", 1326.410, 675.00], ["met4", 1353.550, 675.00], ["met4", 1380.690, 675.00], ["met4", 1407.830, 675.00], ["met4", 1434.970, 675.00], ["met4", 1462.110, 675.00], ["met4", 1489.250, 675.00], ["met4", 1516.390, 675.00], ["met4", 1543.530, 675.00], ["met4", 1570.670, 675.00], ["met4", 1597.810, 675.00], ["met4", 1624.950, 675.00], ["met4", 1652.090, 675.00], ["met4", 1679.230, 675.00], ["met4", 1706.370, 675.00], ["met4", 1733.510, 675.00], ["met4", 1760.650, 675.00], ["met4", 1787.790, 675.00], ["met4", 1814.930, 675.00], ["met4", 1842.070, 675.00], ["met4", 1869.210, 675.00], ["met4", 1896.350, 675.00], ["met4", 1923.490, 675.00], ["met4", 1950.630, 675.00], ["met4", 1977.770, 675.00], ["met4", 2004.910, 675.00], ["met4", 2032.050, 675.00], ["met4", 2059.190, 675.00], ["met4", 2086.330, 675.00], ["met4", 2113.470, 675.00], ["met4", 2140.610, 675.00], ["met4", 2167.750, 675.00], ["met4", 2194.890, 675.00], ["met4", 2222.030, 675.00], ["met4", 2249.170, 675.00], ["met4", 2276.310, 675.00], ["met4", 2303.450, 675.00], ["met4", 2330.590, 675.00], ["met4", 2357.730, 675.00], ["met4", 2384.870, 675.00], ["met4", 2412.010, 675.00], ["met4", 2439.150, 675.00], ["met4", 2466.290, 675.00], ["met4", 2493.430, 675.00], ["met4", 2520.570, 675.00], ["met4", 2547.710, 675.00], ["met4", 2574.850, 675.00], ["met4", 2601.990, 675.00], ["met4", 2629.130, 675.00], ["met4", 2656.270, 675.00], ["met4", 2683.410, 675.00], ["met4", 2710.550, 675.00], ["met4", 2737.690, 675.00], ["met4", 2764.830, 675.00], ["met4", 2791.970, 675.00], ["met4", 2819.110, 675.00], ["met4", 2846.250, 675.00], ["met4", 2873.390, 675.00], ["met4", 2900.530, 675.00], ["met4", 2927.670, 675.00], ["met4", 2954.810, 675.00], ["met4", 2981.950, 675.00], ["met4", 3009.090, 675.00], ["met4", 3036.230, 675.00], ["met4", 3063.370, 675.00], ["met4", 3090.510, 675.00], ["met4", 3117.650, 675.00], ["met4", 3144.790, 675.00], ["met4", 3171.930, 675.00], ["met4", 3199.070, 675.00], ["met4", 3226.210, 675.00], ["met4", 3253.350, 675.00], ["met4", 3280.490, 675.00], ["met4", 3307.630, 675.00], ["met4", 3334.770, 675.00], ["met4", 3361.910, 675.00], ["met4", 3389.050, 675.00], ["met4", 3416.190, 675.00], ["met4", 3443.330, 675.00], ["met4", 3470.470, 675.00], ["met4", 3497.610, 675.00], ["met4", 3524.750, 675.00], ["met4", 3551.890, 675.00], ["met4", 3579.030, 675.00], ["met4", 3606.170, 675.00], ["met4", 3633.310, 675.00], ["met4", 3660.450, 675.00], ["met4", 3687.590, 675.00], ["met4", 3714.730, 675.00], ["met4", 3741.870, 675.00], ["met4", 3769.010, 675.00], ["met4", 3796.150, 675.00], ["met4", 3823.290, 675.00], ["met4", 3850.430, 675.00],
  ["met4", 23.690, 855.00], ["met4", 50.830, 855.00], ["met4", 77.970, 855.00], ["met4", 105.110, 855.00], ["met4", 132.250, 855.00], ["met4", 159.390, 855.00], ["met4", 186.530, 855.00], ["met4", 702.190, 855.00], ["met4", 729.330, 855.00], ["met4", 1244.990, 855.00], ["met4", 1272.130, 855.00], ["met4", 1787.790, 855.00], ["met4", 1814.930, 855.00], ["met4", 1842.070, 855.00], ["met4", 1869.210, 855.00], ["met4", 1896.350, 855.00], ["met4", 1923.490, 855.00], ["met4", 1950.630, 855.00], ["met4", 1977.770, 855.00], ["met4", 2004.910, 855.00], ["met4", 2032.050, 855.00], ["met4", 2059.190, 855.00], ["met4", 2086.330, 855.00], ["met4", 2113.470, 855.00], ["met4", 2140.610, 855.00], ["met4", 2167.750, 855.00], ["met4", 2194.890, 855.00], ["met4", 2222.030, 855.00], ["met4", 2249.170, 855.00], ["met4", 2276.310, 855.00], ["met4", 2303.450, 855.00], ["met4", 2330.590, 855.00], ["met4", 2357.730, 855.00], ["met4", 2384.870, 855.00], ["met4", 2412.010, 855.00], ["met4", 2439.150, 855.00], ["met4", 2466.290, 855.00], ["met4", 2493.430, 855.00], ["met4", 2520.570, 855.00], ["met4", 2547.710, 855.00], ["met4", 2574.850, 855.00], ["met4", 2601.990, 855.00], ["met4", 2629.130, 855.00], ["met4", 2656.270, 855.00], ["met4", 2683.410, 855.00], ["met4", 2710.550, 855.00], ["met4", 2737.690, 855.00], ["met4", 2764.830, 855.00], ["met4", 2791.970, 855.00], ["met4", 2819.110, 855.00], ["met4", 2846.250, 855.00], ["met4", 2873.390, 855.00], ["met4", 2900.530, 855.00], ["met4", 2927.670, 855.00], ["met4", 2954.810, 855.00], ["met4", 2981.950, 855.00], ["met4", 3009.090, 855.00], ["met4", 3036.230, 855.00], ["met4", 3063.370, 855.00], ["met4", 3090.510, 855.00], ["met4", 3117.650, 855.00], ["met4", 3144.790, 855.00], ["met4", 3171.930, 855.00],
  ["met4", 23.690, 1035.00], ["met4", 50.830, 1035.00], ["met4", 77.970, 1035.00], ["met4", 105.110, 1035.00], ["met4", 132.250, 1035.00], ["met4", 159.390, 1035.00], ["met4", 186.530, 1035.00], ["met4", 702.190, 1035.00], ["met4", 729.330, 1035.00], ["met4", 1244.990, 1035.00], ["met4", 1272.130, 1035.00], ["met4", 1787.790, 1035.00], ["met4", 1814.930, 1035.00], ["met4", 1842.070, 1035.00], ["met4", 1869.210, 1035.00], ["met4", 1896.350, 1035.00], ["met4", 1923.490, 1035.00], ["met4", 1950.630, 1035.00], ["met4", 1977.770, 1035.00], ["met4", 2004.910, 1035.00], ["met4", 2032.050, 1035.00], ["met4", 2059.190, 1035.00], ["met4", 2086.330, 1035.00], ["met4", 2113.470, 1035.00], ["met4", 2140.610, 1035.00], ["met4", 2167.750, 1035.00], ["met4", 2194.890, 1035.00], ["met4", 2222.030, 1035.00], ["met4", 2249.170, 1035.00], ["met4", 2276.310, 1035.00], ["met4", 2303.450, 1035.00], ["met4", 2330.590, 1035.00], ["met4", 2357.730, 1035.00], ["met4", 2384.870, 1035.00], ["met4", 2412.010, 1035.00], ["met4", 2439.150, 1035.00], ["met4", 2466.290, 1035.00], ["met4", 2493.430, 1035.00], ["met4", 2520.570, 1035.00], ["met4", 2547.710, 1035.00], ["met4", 2574.850, 1035.00], ["met4", 2601.990, 1035.00], ["met4", 2629.130, 1035.00], ["met4", 2656.270, 1035.00], ["met4", 2683.410, 1035.00], ["met4", 2710.550, 1035.00], ["met4", 2737.690, 1035.00], ["met4", 2764.830, 1035.00], ["met4", 2791.970, 1035.00], ["met4", 2819.110, 1035.00], ["met4", 2846.250, 1035.00], ["met4", 2873.390, 1035.00], ["met4", 2900.530, 1035.00], ["met4", 2927.670, 1035.00], ["met4", 2954.810, 1035.00], ["met4", 2981.950, 1035.00], ["met4", 3009.090, 1035.00], ["met4", 3036.230, 1035.00], ["met4", 3063.370, 1035.00], ["met4", 3090.510, 1035.00], ["met4", 3117.650, 1035.00], ["met4", 3144.790, 1035.00], ["met4", 3171.930, 1035.00]
]
