# ============================================================================
# otx_chain.toml    Sign-off of the chain partition
# ============================================================================

include = "signoff/otx_chain.limits.toml"
design = "designs/otx_chain.json"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/otx_chain.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/otx_chain.shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets of the partition, derived from the top's timing
# ----------------------------------------------------------------------------

# The top keeps 0.45 ns of the sym cycle for its distribution registers and
# the trunk to the chain.
[[timing.port]]
name = ["sync", "rst_sync", "strobe"]
modes = ["func"]
input_ns = [0.0, 0.45]

# The top keeps half of the half cycle for its readers and their routes.
[[timing.port]]
name = ["cfg_*", "tone_*"]
modes = ["func"]
input_ns = [0.0, 0.9]

# The east bus takes the top's 0.91 ns output budget plus 0.09 ns for the
# top's port buffers.
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
output_ns = [0.0, 1.0]

# Scan ports are idle in functional mode and carry a sym budget there.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# In shift mode the top's 4.0 ns tester budget grows by 0.5 ns across the top.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["sim/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["sim/macros/fakeregfile_64x64.sv"]

# the top's precoding memory, only for the top testbench that tests the chain
# where it stands
[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Scan flops are swapped in and stitched by the layout flow, and scan_out is tied low in the RTL."

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["tone_lab0[6]", "tone_lab0[14]", "tone_lab0[22]", "tone_lab0[30]", "tone_lab0[38]", "tone_lab0[46]", "tone_lab0[54]", "tone_lab0[62]", "tone_lab1[6]", "tone_lab1[14]", "tone_lab1[22]", "tone_lab1[30]", "tone_lab1[38]", "tone_lab1[46]", "tone_lab1[54]", "tone_lab1[62]"]
reason = "Bit 6 of every label is always 0, because the grid memories store labels with bits 7 and 6 clear. The chain reads the index and the null flag only."

# ----------------------------------------------------------------------------
# Layout results
# ----------------------------------------------------------------------------

[files]
synth = "build/otx_chain/synth/otx_chain.v"
def = "build/otx_chain/6_final.def"
gds = "build/otx_chain/6_final.gds"
