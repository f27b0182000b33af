include = "signoff/otb_chip.limits.toml"
design = "design.json"

[files]
synth = "build/otb_chip/1_synth.v"
def = "build/otb_chip/10_final.def"
gds = "build/otb_chip/10_final.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "track_engine"
lef = "build/track_engine/11_final.lef"
gds = "build/track_engine/11_final.gds"
lib = { slow = "build/track_engine/11_final_slow.lib", typical = "build/track_engine/11_final_typ.lib", fast = "build/track_engine/11_final_fast.lib" }

[[mode]]
name = "func"
sdc = ["sdc/otb_chip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/otb_chip_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, "u_track*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# scan ports, timed against the tester in shift mode
[[timing.port]]
name = "scan_in*"
input_ns = [1.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 10.0]
output_ns = [0.0, 4.0]

[[timing.macro_pin]]
name = ["u_pad_out_*.u_pad/pad", "u_pad_spi_miso.u_pad/pad", "u_pad_scan_out_*.u_pad/pad"]
reason = "the 8 pF board load lies beyond the output pads' Liberty capacitance limit, within their delay tables"

# the bond pads carry no logic, so their views are the project's own: one input pin, no arcs
[[macro]]
name = "bondpad_70x70"
lib = { slow = "views/bondpad_70x70.lib", typical = "views/bondpad_70x70.lib", fast = "views/bondpad_70x70.lib" }
model = ["views/bondpad_70x70.v"]

# the pad cells come with the platform's cell views
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef"]
gds = ["$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds", "$FLOW_HOME/platforms/ihp-sg13g2/gds/sg13g2_io.gds"]
netlist = ["$FLOW_HOME/platforms/ihp-sg13g2/cdl/sg13g2_stdcell.cdl", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/cdl/sg13g2_io.cdl"]

[decks]
extra_rules = false
# The project's deck holds the recommended rule TM2.bR (TopMetal2 space beside wide lines), for
# which the kit's deck as installed gives no marker on two 12 um lines 4 um apart (runs record
# TopMetal2 space of release 1.12); make drc-topmetal2-bad shows the project's deck failing there.
own = ["scripts/topmetal2_wide_space.drc"]

# crossings, each from its own synchronizer or held word
[[crossing]]
scheme = "synchroniser"
from = ["cam_frame", "pmt_frame"]
to = ["u_clkrst.u_cam_frame_sync.stage1", "u_clkrst.u_pmt_frame_sync.stage1"]
reason = "outside pins, synchronized into core_clk for the link reset's release"

[[crossing]]
scheme = "synchroniser"
from = ["u_hit.in_frame", "u_pmt.in_window"]
to = ["u_hit.u_frame_sync.stage1", "u_pmt.u_window_sync.stage1"]
reason = "the receivers' frame and window states, levels synchronized into core_clk for the pairing's count of the frames and windows that the receivers take"

[[crossing]]
scheme = "synchroniser"
from = ["u_hit.last_partial"]
to = ["u_hit.u_partial_sync.stage1"]
reason = "whether the camera side's last frame had words left over, a level that holds from one frame's end to the next and is read two core cycles after the frame state's fall, for PARTIAL_HITS"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_spi.u_select_sync.stage1"]
reason = "outside pin, synchronized into core_clk to find the end of a transfer"

[[crossing]]
scheme = "synchroniser"
from = ["u_hit.u_fifo.read_gray", "u_hit.u_fifo.write_gray", "u_pmt.u_fifo.read_gray", "u_pmt.u_fifo.write_gray", "u_spi.read_acknowledge", "u_spi.u_slave.complete", "u_spi.u_slave.read_request"]
reason = "Gray-coded FIFO pointers and the levels of the SPI handshake"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_track*.rst_n"]
reason = "each partition synchronizes its raw reset itself; its own sign-off checks that crossing"

# The mark of an uncut SPI transfer is cleared by the rst_n pin itself. Its release needs no
# synchronizer, because the transfer that it ends never completes, and between transfers the mark
# is set again at the first edge of the next one.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_spi.u_slave.intact"]
reason = "the rst_n pin clears the SPI transfer mark directly, and a transfer that the clear cuts into is dropped whatever its release does"

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_clkrst.link_reset_held", "u_clkrst.u_cam_sync.stage2", "u_clkrst.u_link_cam_sync.stage2", "u_clkrst.u_link_pmt_sync.stage2", "u_clkrst.u_pmt_sync.stage2"]
modes = ["func"]
reason = "asynchronous resets, each released on its own clock by a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_hit.u_fifo.g_gated.g_entry*", "u_pmt.u_fifo.storage"]
reason = "FIFO words, read once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_spi.u_slave.transfer_bits", "u_spi.u_slave.read_address", "u_spi.read_data"]
reason = "SPI words held while the synchronized request or acknowledge stands"
