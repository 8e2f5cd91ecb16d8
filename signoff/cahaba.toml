# the mutant proofs stop at their time-out on the whole chip
patience = 5
include = "signoff/cahaba.limits.toml"
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth.v"
def = "$flow/final.def"
gds = "$flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cahaba_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cahaba_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# the pad ring's bond pads come with the flow's platform
[platform]
lef = [
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
  "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef",
]
gds = [
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds",
  "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds",
]

# pad cells at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# functional mode holds both test pins low; shift mode is tested by the scan shift simulation
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained by location after global placement"

# the 10 pF board load lies beyond the output pad's Liberty limit, though inside its tables
[[timing.macro_pin]]
name = ["*u_pad_*.u_cell/pad"]
reason = "every output pad drives the 10 pF board load that the specification gives"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_capture.write_gray", "u_core.u_capture.read_gray", "u_core.u_capture.drop_toggle", "u_core.u_spi.write_toggle_reg", "u_core.u_spi.read_toggle_reg"]
reason = "Gray FIFO pointers and request toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_capture.g_word[*].value_i", "u_core.u_capture.g_word[*].value_q"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.write_address_reg", "u_core.u_spi.write_data_reg", "u_core.u_spi.read_address_reg"]
reason = "the held SPI frame, taken only after its synchronized request toggle"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.read_data_reg"]
to = ["u_core.u_spi.miso_shift"]
reason = "the read word is loaded within about 10 core cycles of the read request at edge 8 and then held; the MISO shifter takes it at edge 16, 400 ns later"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["rst_n"]
to = ["u_core.u_spi.*"]
reason = "the SPI logic is reset by rst_n directly, because spi_sclk runs only inside frames; the host holds spi_cs_n high while rst_n is released"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_n", "u_core.u_clocking.capture_run"]
reason = "resets are asserted asynchronously and released through a two-flop synchronizer in each clock domain"

# the extra rules are left out as at a release of over 10,000 cells
[decks]
extra_rules = false

# Power is taken over the workload's full-load window, in a run of the workload that leaves out its first part,
# which saturates the lanes with samples every 33 ns, faster than the ADC clock that the func mode signs off.
# adc_clk then runs 150 ppm slow throughout, from its own plusargs, where the bench's workload run streams it 150 ppm fast.
[power]
workload = "+test=workload +adc_ppm=150 +saturate=0"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
