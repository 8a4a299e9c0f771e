include = "signoff/dcc_chip_shallow.limits.toml"
design = "shallow/design.json"

# Shallow part: revision 1.3 (256-word link FIFOs in 512x32 SRAMs, ID 0xDCC4 from tie cells) at 100 MHz,
# built in full

[files]
synth = "build/shallow/flow/1_synth.v"
odb = "build/shallow/flow/6_final.odb"
gds = "build/shallow/flow/6_final.gds"

# FAULTS
# The seventeen faults of revision 1.2, remade for the sources of revision 1.3 (the ID fault now takes bits 2
# to 0 from their spare tie cells, so 0xDCC4 reads as 0xDCC3), and seven in the FIFO depth and HIGH_WATER
[[fault]]
patch = "shallow/faults/id_revision.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/flush_ignored.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/flush_address.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/flush_not_pending.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/flush_sticky.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/misaddressed_read_only.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/misaddressed_unmapped.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/misaddressed_upper_half.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/misaddressed_high_water.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/misaddressed_flush.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/misaddressed_crc_byte.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/status_wrap_lost.patch"
fails = "bench"

# The bench cannot see a clear lose to an event: from the pins that looks like an event one cycle later, and
# a CMD_ERRORS clear and event never meet, since packets are at least 33 samples apart. The decoder's unit test
# clears a link counter in the same cycle as an error.
[[fault]]
name = "clear_loses_to_event"
patch = "shallow/faults/clear_loses_to_event.patch"
command = "bash build/shallow/src/tests/unit/run_cmd_decoder.sh"
says = "after clear and event"

[[fault]]
name = "credit_no_reserve"
patch = "shallow/faults/credit_no_reserve.patch"
command = "bash build/shallow/src/tests/unit/run_pack_path.sh"
says = "record pushed into a full record buffer"

[[fault]]
name = "credit_count_head_valid"
patch = "shallow/faults/credit_count_head_valid.patch"
command = "bash build/shallow/src/tests/unit/run_pack_path.sh"
says = "record pushed into a full record buffer"

[[fault]]
name = "credit_count_read_pending"
patch = "shallow/faults/credit_count_read_pending.patch"
command = "bash build/shallow/src/tests/unit/run_pack_path.sh"
says = "record pushed into a full record buffer"

[[fault]]
name = "credit_bit1"
patch = "shallow/faults/credit_bit1.patch"
command = "bash build/shallow/src/tests/unit/run_pack_path.sh"
says = "record pushed into a full record buffer"

# FIFO DEPTH AND HIGH_WATER
[[fault]]
patch = "shallow/faults/full_at_255.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/full_at_257.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/wrap_bit_lost.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/drop_uncounted.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/fill_bit8_lost.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/read_address_wrap.patch"
fails = "bench"

[[fault]]
patch = "shallow/faults/high_water_255.patch"
fails = "bench"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/dcc_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dcc_chip.shift.sdc"]

# The pad cells' timing views, beside the kit's standard cells and SRAMs
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# PORTS THAT THE LIMITS LEAVE OPEN
[[timing.port]]
name = "cmd_phase"
modes = ["func"]
output_ns = [0.0, 1.0]
load_ff = 8000

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "scan_en"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "rx_*_data*"
modes = ["shift"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "cmd_in"
modes = ["shift"]
input_ns = [2.0, 10.0]
driver = "sg13g2_buf_4"

[[timing.port]]
name = "tx*_data*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "cmd_phase"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 8000

# The output pads' Liberty limits lie below the 8 pF board load that the specification gives, while
# their delay tables reach it.
[[timing.macro_pin]]
name = [
  "u_pad_tx0_data0.u_cell/pad",
  "u_pad_tx0_data1.u_cell/pad",
  "u_pad_tx0_data2.u_cell/pad",
  "u_pad_tx0_data3.u_cell/pad",
  "u_pad_tx0_data4.u_cell/pad",
  "u_pad_tx0_data5.u_cell/pad",
  "u_pad_tx0_data6.u_cell/pad",
  "u_pad_tx0_data7.u_cell/pad",
  "u_pad_tx1_data0.u_cell/pad",
  "u_pad_tx1_data1.u_cell/pad",
  "u_pad_tx1_data2.u_cell/pad",
  "u_pad_tx1_data3.u_cell/pad",
  "u_pad_tx1_data4.u_cell/pad",
  "u_pad_tx1_data5.u_cell/pad",
  "u_pad_tx1_data6.u_cell/pad",
  "u_pad_tx1_data7.u_cell/pad",
  "u_pad_tx_fclk0.u_cell/pad",
  "u_pad_tx_fclk1.u_cell/pad",
  "u_pad_cmd_phase.u_cell/pad",
]
reason = "board load of 8 pF on sg13g2_IOPadOut30mA, beyond its max_capacitance and max_transition but inside its delay tables"

# SCAN
# Scan flops replace every flop before the grid, and the chains are stitched after placement. In
# functional mode scan_en is low, so the netlist is compared with scan held off.
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops are swapped in after synthesis and the chains are stitched after placement"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = [
  "u_core.g_fifo[*].u_fifo.write_gray",
  "u_core.g_fifo[*].u_fifo.read_gray",
  "u_core.g_fifo[*].u_fifo.read_pointer",
  "u_core.g_fifo[*].u_fifo.drop_toggle",
  "u_core.g_lane_ctrl[*].u_lane_ctrl.request",
  "u_core.u_lane_a.acknowledge",
  "u_core.u_lane_b.acknowledge",
  "u_core.u_lane_a.active",
  "u_core.u_lane_b.active",
  "u_core.u_cmd_decoder.link_mask",
  "u_core.u_lane_a.g_link[*].u_rx.aligned",
  "u_core.u_lane_b.g_link[*].u_rx.aligned",
  "u_core.u_lane_a.g_link[*].u_deframer.error_toggle",
  "u_core.u_lane_b.g_link[*].u_deframer.error_toggle",
]
reason = "Gray FIFO pointers (synthesis merges the top bit of the binary read pointer with the Gray one), toggle events of drops and line errors, the soft reset handshake, the activity and aligned flags and the static link mask, each through dcc_sync (specification, Clocking)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_reset_sync_a.chain", "u_core.u_reset_sync_b.chain", "u_core.u_reset_sync_core.chain"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through dcc_reset_sync in each domain (specification, Resets)"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift scan_en forces every reset synchronizer inactive and the tester holds rst_n high, so the reset does not cross during shift"
