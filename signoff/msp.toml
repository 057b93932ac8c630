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
