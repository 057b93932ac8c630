# ============================================================================
# msp.toml             Sign-off configuration, base revision
# ============================================================================

include = "signoff/msp.limits.toml"
design  = "design.json"

[files]
synth = "build/orfs/results/asap7/msp/base/1_2_yosys.v"
odb   = "build/orfs/results/asap7/msp/base/6_final.odb"
gds   = "build/orfs/results/asap7/msp/base/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/msp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/msp_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chain stitching and clock gate test enables are added on the placed design"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "apb_presetn"]
modes  = ["func"]
reason = "asynchronous reset inputs, each asserted and released through its own msp_reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_q", "u_regs.ack_q", "u_regs.nack_q", "u_core_reset_sync.rst"]
reason = "APB request, core acknowledge and refusal, and the core reset seen by the APB side, each through msp_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_addr_q", "u_regs.pending_window_sel", "u_regs.hold_wdata_q", "u_regs.hold_write_q"]
reason = "address, write data and direction are held stable while the synchronized request is high (synthesis names address bits 4 to 2 after the window select outputs)"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.read_hold_q"]
to     = ["u_regs.apb_prdata"]
reason = "the read hold register is loaded only for an accepted read and is stable from the acknowledge on (synthesis names the APB read data register after its port)"

# ----------------------------------------------------------------------------
# Registers without a partner by name
# ----------------------------------------------------------------------------

# Synthesis numbers the bits of an unpacked register array as one vector
# (u_engine.scalar.dest[0][k] for the RTL's dest[j][i]), and merges registers
# whose next states are equal (u_detector.product_rr_q[0] and product_ri_q[0]
# both take term_q[0]). Without this entry the check found 461 registers
# without a partner and failed their fan-out; with it, 24 of 47,163 compare
# points rest on the random cycles and the rest is proved.
[[retimed]]
registers = ["u_detector.product_ir_q", "u_detector.product_rr_q", "u_detector.symbol3_q",
             "u_engine.block_context[0].unit.issue_tag_d", "u_engine.block_context[0].unit.issue_valid_d",
             "u_engine.block_context[0].unit.issue_vector_d", "u_engine.block_context[0].unit.mac.partial_low",
             "u_engine.block_context[0].unit.mac.partial_mid", "u_engine.block_context[0].unit.mac.phase_late",
             "u_engine.block_context[0].unit.mac.piece_low", "u_engine.block_context[0].unit.mac.piece_mid",
             "u_engine.block_context[0].unit.mac.product", "u_engine.block_context[0].unit.read_a_q",
             "u_engine.block_context[0].unit.read_b_q", "u_engine.block_context[0].unit.rotator.angle",
             "u_engine.block_context[0].unit.rotator.vector", "u_engine.scalar.dest", "u_engine.scalar.divisor",
             "u_engine.scalar.op", "u_engine.scalar.piece", "u_engine.scalar.requester"]
reason    = "synthesis renames the words of these unpacked arrays and merges registers with equal next states, so they have no partner by name"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[2]", "apb_pwdata[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]",
          "apb_pwdata[8]", "apb_pwdata[9]", "apb_pwdata[10]", "apb_pwdata[11]", "apb_pwdata[12]", "apb_pwdata[13]",
          "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONTROL[1:0] and STATS_CLEAR[0] are the only writable fields, so write data bits 31 to 2 are never used"

# ----------------------------------------------------------------------------
# Power-up start
# ----------------------------------------------------------------------------

# The bench's runs start every register at zero, so a data register that
# keeps its power-up value looks right in all of them. This run starts every
# register and memory bit at one: a reciprocal stage stuck at one saturates
# every W and b word, and the decisions go wrong.
[[extra_bench]]
top       = "msp_tb"
files     = ["tb/msp_tb.sv"]
timescale = "1ns/1ps"
plusargs  = ["+test=workload +verilator+rand+reset+1"]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "msp_engine"
text   = ["if (rst || slot == IW'(N - 1)) begin"]
reason = "msp_top sets NUM_ROTATORS to 1, so the slot register is one bit that equals N - 1 from reset on and the increment arm is never taken"

[[coverage.exclude]]
module = "msp_engine_selector"
text   = ["state <= found ? REQUEST : IDLE;"]
reason = "with one rotator the only context is free exactly when it holds no block, so every dirty block is a candidate and a search always ends with a pick. The arm to IDLE needs a dirty block that a second context holds"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Each rail is fed at bump sites on M9, 50 um apart, at three points under
# each 16 um pad. The sites follow the outline and are written again by
# scripts/bump_sites.py whenever it changes.
[power]
# Written by scripts/bump_sites.py from the M9 straps of the grid.
sources.VDD = [
    ["M9", 20.91, 31.66], ["M9", 20.91, 39.66], ["M9", 20.91, 47.66], ["M9", 20.91, 81.66],
    ["M9", 20.91, 89.66], ["M9", 20.91, 97.66], ["M9", 20.91, 131.66], ["M9", 20.91, 139.66],
    ["M9", 20.91, 147.66], ["M9", 20.91, 181.66], ["M9", 20.91, 189.66], ["M9", 20.91, 197.66],
    ["M9", 70.91, 6.66], ["M9", 70.91, 14.66], ["M9", 70.91, 22.66], ["M9", 70.91, 56.66],
    ["M9", 70.91, 64.66], ["M9", 70.91, 72.66], ["M9", 70.91, 106.66], ["M9", 70.91, 114.66],
    ["M9", 70.91, 122.66], ["M9", 70.91, 156.66], ["M9", 70.91, 164.66], ["M9", 70.91, 172.66],
    ["M9", 70.91, 206.66], ["M9", 70.91, 214.66], ["M9", 70.91, 222.66], ["M9", 120.91, 31.66],
    ["M9", 120.91, 39.66], ["M9", 120.91, 47.66], ["M9", 120.91, 81.66], ["M9", 120.91, 89.66],
    ["M9", 120.91, 97.66], ["M9", 120.91, 131.66], ["M9", 120.91, 139.66], ["M9", 120.91, 147.66],
    ["M9", 120.91, 181.66], ["M9", 120.91, 189.66], ["M9", 120.91, 197.66], ["M9", 170.91, 6.66],
    ["M9", 170.91, 14.66], ["M9", 170.91, 22.66], ["M9", 170.91, 56.66], ["M9", 170.91, 64.66],
    ["M9", 170.91, 72.66], ["M9", 170.91, 106.66], ["M9", 170.91, 114.66], ["M9", 170.91, 122.66],
    ["M9", 170.91, 156.66], ["M9", 170.91, 164.66], ["M9", 170.91, 172.66], ["M9", 170.91, 206.66],
    ["M9", 170.91, 214.66], ["M9", 170.91, 222.66], ["M9", 220.91, 31.66], ["M9", 220.91, 39.66],
    ["M9", 220.91, 47.66], ["M9", 220.91, 81.66], ["M9", 220.91, 89.66], ["M9", 220.91, 97.66],
    ["M9", 220.91, 131.66], ["M9", 220.91, 139.66], ["M9", 220.91, 147.66], ["M9", 220.91, 181.66],
    ["M9", 220.91, 189.66], ["M9", 220.91, 197.66], ["M9", 270.91, 6.66], ["M9", 270.91, 14.66],
    ["M9", 270.91, 22.66], ["M9", 270.91, 56.66], ["M9", 270.91, 64.66], ["M9", 270.91, 72.66],
    ["M9", 270.91, 106.66], ["M9", 270.91, 114.66], ["M9", 270.91, 122.66], ["M9", 270.91, 156.66],
    ["M9", 270.91, 164.66], ["M9", 270.91, 172.66], ["M9", 270.91, 206.66], ["M9", 270.91, 214.66],
    ["M9", 270.91, 222.66],
]
sources.VSS = [
    ["M9", 8.41, 6.66], ["M9", 8.41, 14.66], ["M9", 8.41, 22.66], ["M9", 8.41, 56.66],
    ["M9", 8.41, 64.66], ["M9", 8.41, 72.66], ["M9", 8.41, 106.66], ["M9", 8.41, 114.66],
    ["M9", 8.41, 122.66], ["M9", 8.41, 156.66], ["M9", 8.41, 164.66], ["M9", 8.41, 172.66],
    ["M9", 8.41, 206.66], ["M9", 8.41, 214.66], ["M9", 8.41, 222.66], ["M9", 58.41, 31.66],
    ["M9", 58.41, 39.66], ["M9", 58.41, 47.66], ["M9", 58.41, 81.66], ["M9", 58.41, 89.66],
    ["M9", 58.41, 97.66], ["M9", 58.41, 131.66], ["M9", 58.41, 139.66], ["M9", 58.41, 147.66],
    ["M9", 58.41, 181.66], ["M9", 58.41, 189.66], ["M9", 58.41, 197.66], ["M9", 108.41, 6.66],
    ["M9", 108.41, 14.66], ["M9", 108.41, 22.66], ["M9", 108.41, 56.66], ["M9", 108.41, 64.66],
    ["M9", 108.41, 72.66], ["M9", 108.41, 106.66], ["M9", 108.41, 114.66], ["M9", 108.41, 122.66],
    ["M9", 108.41, 156.66], ["M9", 108.41, 164.66], ["M9", 108.41, 172.66], ["M9", 108.41, 206.66],
    ["M9", 108.41, 214.66], ["M9", 108.41, 222.66], ["M9", 158.41, 31.66], ["M9", 158.41, 39.66],
    ["M9", 158.41, 47.66], ["M9", 158.41, 81.66], ["M9", 158.41, 89.66], ["M9", 158.41, 97.66],
    ["M9", 158.41, 131.66], ["M9", 158.41, 139.66], ["M9", 158.41, 147.66], ["M9", 158.41, 181.66],
    ["M9", 158.41, 189.66], ["M9", 158.41, 197.66], ["M9", 208.41, 6.66], ["M9", 208.41, 14.66],
    ["M9", 208.41, 22.66], ["M9", 208.41, 56.66], ["M9", 208.41, 64.66], ["M9", 208.41, 72.66],
    ["M9", 208.41, 106.66], ["M9", 208.41, 114.66], ["M9", 208.41, 122.66], ["M9", 208.41, 156.66],
    ["M9", 208.41, 164.66], ["M9", 208.41, 172.66], ["M9", 208.41, 206.66], ["M9", 208.41, 214.66],
    ["M9", 208.41, 222.66], ["M9", 258.41, 31.66], ["M9", 258.41, 39.66], ["M9", 258.41, 47.66],
    ["M9", 258.41, 81.66], ["M9", 258.41, 89.66], ["M9", 258.41, 97.66], ["M9", 258.41, 131.66],
    ["M9", 258.41, 139.66], ["M9", 258.41, 147.66], ["M9", 258.41, 181.66], ["M9", 258.41, 189.66],
    ["M9", 258.41, 197.66],
]
