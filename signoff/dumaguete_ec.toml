# ============================================================================
# dumaguete_ec.toml
# Sign-off configuration of the dumaguete_ec block
# ============================================================================

include = "signoff/dumaguete_ec.limits.toml"
design  = "design.json"

# About 110,000 cells after the clock tree and repair
patience = 3

[files]
synth = "build/flow/results/asap7/dumaguete_ec/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/dumaguete_ec/base/6_final.odb"
gds   = "build/flow/results/asap7/dumaguete_ec/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["flow/constraints/dumaguete_ec_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/constraints/dumaguete_ec_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to SDFH after the floorplan, stitched into 32 chains after placement and stitched again along the clock tree"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the register slave takes every transfer alike, whatever its burst and protection, and HTRANS bit 1 alone tells a transfer from an idle or busy cycle"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
reason = "each reset is asserted asynchronously and reaches only two-flop synchronizers, its own domain's and the other's"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.xreq_toggle*"]
reason = "request toggle of the register crossing, fabric to core"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_cross.xack_toggle*"]
reason = "acknowledge toggle of the register crossing, core to fabric"

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.cfg_valid*"]
reason = "CTRL.CFG_VALID, a level that firmware sets after restoring the fault state"

[[crossing]]
scheme = "synchroniser"
from   = ["configured*"]
reason = "engine ready, a level read back as STATUS.ENGINE_READY"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.xreq_kind*", "u_regs.xreq_index*", "u_regs.xreq_wdata*", "u_regs.xreq_chan_*",
          "u_regs.xreq_a_*", "u_regs.xreq_b_*"]
reason = "request payload, held by the fabric side until the acknowledge toggle returns"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_cross.xack_rdata*"]
reason = "read data, held by the core side from its acknowledge toggle until the next request"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# The proof that a second beat never stalls rests on the first-beat stall;
# without it the proof must find the second beat of a return meeting a
# write-back
[[fault]]
patch   = "tests/faults/first_beat_stall.patch"
command = "formal/run_proof.sh build/formal_fault"
says    = "s0_interlocks: FAIL"

# Each directed run of a register or admission rule must fail without it
[[fault]]
patch   = "tests/faults/refused_rebuild_skips_wait.patch"
command = "tests/run_coef_pending.sh"
says    = "coef_pending: FAIL"

[[fault]]
patch   = "tests/faults/stale_set_configures.patch"
command = "tests/run_cfg_valid_load.sh"
says    = "cfg_valid_load: FAIL"

[[fault]]
patch   = "tests/faults/core_pin_sync_in_fabric_reset.patch"
command = "tests/run_ahb_reset.sh"
says    = "ahb_reset: FAIL"

[[fault]]
patch   = "tests/faults/load_holds_after_start.patch"
command = "tests/run_cfg_valid_load.sh"
says    = "cfg_valid_load: FAIL"

# The stripe match of a request that arrives while no request leaves the head
# must compare all 32 address bits; the stripe-match run must fail without bit 31
[[fault]]
patch   = "tests/faults/held_match_drops_addr_bit31.patch"
command = "tests/run_stripe_match.sh"
says    = "stripe_match: FAIL"
