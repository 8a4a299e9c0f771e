include = "signoff/dcc_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/dcc_chip/1_synth.v"
odb = "build/flow/dcc_chip/6_final.odb"
gds = "build/flow/dcc_chip/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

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
