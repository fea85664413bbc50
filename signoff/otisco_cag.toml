# ============================================================================
# otisco_cag.toml : sign-off configuration of the block
# ============================================================================

include = ["signoff/otisco_cag.limits.toml", "signoff/otisco_cag.feeds.toml"]
design  = "design.json"
patience = 4

# ----------------------------------------------------------------------------
# Built files
# ----------------------------------------------------------------------------
# The layout is the routed block after the post-route repair (variant eco)
[files]
synth = "build/flow/results/sky130hd/otisco_cag/base/1_2_yosys.v"
odb   = "build/flow/results/sky130hd/otisco_cag/eco/6_final.odb"
gds   = "build/flow/results/sky130hd/otisco_cag/eco/6_final.gds"

# The post-route repair may only size cells and add buffers, so the logic,
# the pins and the outline of the routed block stand.
[frozen]
start = "build/flow/results/sky130hd/otisco_cag/base/6_final.odb"
keep  = ["logic", "pins", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The layout is made with run-time copies of the kit LEFs that give every
# input pin an antenna gate area, which the kit's abstracts leave out.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# The kit Liberty gives the SRAM address and write-mask pins a 0.04 ns slew
# limit that no driver meets at the slow corner. The SDC sets a maximum
# transition on them instead.
[[timing.macro_pin]]
name   = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the kit SRAM views limit address and mask slew to 0.04 ns, which no kit cell can drive at the slow corner"

# ----------------------------------------------------------------------------
# Port budgets the specification leaves to the design
# ----------------------------------------------------------------------------
# Flow control against each stream takes the share of its interface.
[[timing.port]]
name       = ["s_pix_tready"]
modes      = ["func"]
output_pct = [0, 45]

[[timing.port]]
name      = ["m_rec_tready"]
modes     = ["func"]
input_pct = [0, 50]

[[timing.port]]
name       = ["s_rect_tready"]
modes      = ["func"]
output_pct = [0, 40]

# In shift every port is timed against shift_clk, with 40% of the period
# outside the block on each side.
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0, 40]
output_pct = [0, 40]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["m_rec_tlast"]
reason = "every record is one beat, so the record stream's last flag is always 1"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]",
          "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]",
          "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers are word aligned and at most 16 bits wide, so the two low address bits and the upper half of the write data are ignored"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["pix_rst_n", "ras_rst_n", "presetn"]
reason = "each reset pin asserts its domain asynchronously and is released through a two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_raster.complete_gray_low", "u_raster.complete[5]", "u_gate.release_gray_low", "u_gate.release_count[5]",
          "u_raster.own_alive", "u_raster.own_fault", "u_raster.own_run",
          "u_gate.own_alive", "u_gate.own_fault", "u_gate.own_run",
          "u_regs.commit_req", "u_pix_commit.commit_ack", "u_ras_commit.commit_ack",
          "u_regs.pix_snap_req", "u_regs.ras_snap_req", "u_pix_counters.snap_ack", "u_ras_counters.snap_ack"]
reason = "ring counts in Gray code that step one bit at a time (the top bit of the binary count is the top Gray bit), the ends' alive, run and fault levels, and four-phase handshake requests and acknowledges, each through two flops"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.g_thresh[*].thresh", "u_regs.stage_swath_rows", "u_regs.stage_enable", "u_regs.stage_start"]
reason = "staging registers are held while the commit request is up, and each destination captures them through a clock gate opened by its synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_pix_counters.snap_counts", "u_ras_counters.snap_counts"]
reason = "counter snapshots are held while the acknowledge is up, and the APB side captures them through a clock gate opened by its synchronized acknowledge"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The supply pins are the met5 straps, and met5 is the top metal, so the
# chip can join a strap only at its west and east ends. The feed points of
# each net stand at those ends in signoff/otisco_cag.feeds.toml, written by
# 'make ir-feeds' from the layout and compared below.
[power]
mode     = "func"
workload = "test=workload"

# ----------------------------------------------------------------------------
# Committed hand-off views
# ----------------------------------------------------------------------------
# The timing models and the abstract in views/ equal the ones that
# 'make handoff' builds from this layout.
[[rebuilt]]
committed = "views/*.lib"
built     = "build/handoff/*.lib"

[[rebuilt]]
committed = "views/otisco_cag.lef"
built     = "build/handoff/otisco_cag.lef"

[[rebuilt]]
committed = "signoff/otisco_cag.feeds.toml"
built     = "build/checks/otisco_cag.feeds.toml"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------
# The chip grid and the block grid share the 3% static drop, so the block
# holds its own drop to half of it.
[[goal]]
figure = "ir_drop_pct"
max    = 1.5
