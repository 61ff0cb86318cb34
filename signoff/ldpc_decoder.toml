# LDPC decoder: sign-off configuration

include = "signoff/ldpc_decoder.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/sky130hd/ldpc_decoder/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/ldpc_decoder/base/6_final.odb"
gds = "build/flow/results/sky130hd/ldpc_decoder/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros and their run-time views
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", slow = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib", fast = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", slow = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib", fast = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# graded standard-cell views
[[corner]]
name = "ss_100C_1v60"
lib = "build/kit/sky130_fd_sc_hd__ss_100C_1v60.lib"

[[corner]]
name = "tt_025C_1v80"
lib = "build/kit/sky130_fd_sc_hd__tt_025C_1v80.lib"

[[corner]]
name = "ff_n40C_1v95"
lib = "build/kit/sky130_fd_sc_hd__ff_n40C_1v95.lib"
