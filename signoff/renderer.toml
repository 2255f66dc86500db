include = "signoff/renderer.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/renderer/synth.v"
odb = "build/renderer/final.odb"
gds = "build/renderer/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/renderer.func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/renderer.scan_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "ray_engine"
lef = "build/ray_engine/views/ray_engine.lef"
gds = "build/ray_engine/final.gds"
lib = { slow = "build/ray_engine/views/ray_engine_slow.lib", typical = "build/ray_engine/views/ray_engine_typ.lib", fast = "build/ray_engine/views/ray_engine_fast.lib" }

# scan ports keep a quarter of the core period in the functional mode too
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplan and global placement"

[[allow]]
what = "unread_input"
names = ["cmd_data[30]", "cmd_data[32]", "cmd_data[33]", "cmd_data[34]", "cmd_data[35]", "cmd_data[36]", "cmd_data[37]", "cmd_data[38]", "cmd_data[39]", "cmd_data[48]", "cmd_data[49]", "cmd_data[50]", "cmd_data[51]", "cmd_data[52]", "cmd_data[53]", "cmd_data[54]", "cmd_data[55]", "cmd_data[56]", "cmd_data[57]", "cmd_data[58]", "cmd_data[59]", "cmd_data[60]", "cmd_data[61]"]
reason = "command word bits that no command kind uses (Interface, Command stream): [61:48] and [39:32] in every kind, and bit 30, which no configuration register is wide enough to hold"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_mem_n"]
modes = ["func"]
reason = "asynchronous resets, released through two-stage synchronizers in each clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_miss.g_read_sync[*].u_sync.d_reg", "u_miss.g_write_sync[*].u_sync.d_reg", "u_staging.g_read_sync[*].u_sync.d_reg", "u_staging.g_write_sync[*].u_sync.d_reg"]
reason = "Gray-coded read and write pointers of the miss report FIFO and the staging buffer, each bit through a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_released_reg", "mem_released_reg"]
reason = "each side's reset release flag, taken into the other clock through a two-stage synchronizer. The core flag also asserts the reset of the miss report side's two-stage synchronizer on clk_mem, which releases it on that clock"

[[crossing]]
scheme = "qualified"
from = ["u_miss.g_entry[*].q[*]_reg"]
to = ["fill_miss_data[*]_reg"]
reason = "miss report FIFO entries, read in clk_mem only once the synchronized write pointer shows them written"

# The kit's extra rules are left out at the top, as a release leaves them out
# of a block of over 10,000 cells: on the 11.4 mm2 die one of their decks runs
# on one core for well over an hour. The partition runs them in every whole
# run, and the top's GDS is checked against them in a run of its own
# (runs/index.rst).
[decks]
extra_rules = false
