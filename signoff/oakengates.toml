include = ["signoff/oakengates.limits.toml", "signoff/crossings.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/oakengates/synth.v"
odb = "build/oakengates/final.odb"
gds = "build/oakengates/final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# hand-off views committed as generated files (flow/views.mk builds them, make views)
# The LEF abstract follows only from the floorplan's pins, the layers that the block uses and
# its keep-out; it came out byte for byte the same in runs F11 and E20 and in an earlier views
# build. The Liberty models, netlists, SPEF and per-mode SDC follow from each routed layout and
# are built, not committed.
[[rebuilt]]
committed = "views/oakengates.lef"
built = "build/oakengates/views/oakengates.lef"

# SRAM models for simulation
# The flow's run-time copies of the SRAM LEFs give every input pin a gate area, so that the
# antenna check sees the nets into them.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/oakengates/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/oakengates/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# SRAM address and mask pins
[[timing.macro_pin]]
name = ["u_record_store.u_record_b*.u_macro/addr0", "u_record_store.u_record_b*.u_macro/addr1",
        "u_record_store.u_record_b*.u_macro/wmask0", "gen_table[*].u_sine_table.u_table_ram.u_macro/addr0",
        "gen_table[*].u_sine_table.u_table_ram.u_macro/addr1", "gen_table[*].u_sine_table.u_table_ram.u_macro/wmask0"]
reason = "the SRAM Liberty gives these pins a 0.04 ns transition limit, which no cell of the kit can drive over the macro's pin row, and its tables stop at 0.04 ns; the pins are held to the constraints' 1.5 ns limit, and paths through them are estimates from the typical-only view"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; scan_out is tied low in the RTL"

# AHB-Lite
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave starts a transfer on NONSEQ and SEQ alike, so only htrans[1] is read; IDLE and BUSY both leave it clear"
