# frl_bridge_lp, the power-recovery revision of the 1.0625 GHz block

# Function
# Release 1.3's RTL with clock gates on the macros and the idle core_clk
# banks: the status fix's patch, the revision's and the deskew fix's,
# applied to a copy
RTL_FILES = $(LP_RTL_FILES)

# The macro gates' cell is modelled beside the bench's model of ICGx1
RTL_CELL_MODELS := tb/models/icg_model.sv grades/lp/models/icg_x4_model.sv

# Clock and constraints of release 1.3
CONSTRAINTS_DIR := constraints
CORE_PERIOD_PS  := 941.176

# The layout's constraints add the shift clock window to the scan inputs
LAYOUT_SDC := constraints/lp/flow.sdc

# Die, core and grid of release 1.3, which the revision replaces in the
# chip floorplan
FLOORPLAN_DIE := 246.24 123.12
GRID_M8_PAIRS := 0
INGRESS_BAND  := 0

# Scan chains keep each clock gate's registers together
SCAN_GATE_GROUPS := 1

# Lists derived from the revision's own placement
TRUNK_LIST := trunk/lp/core_clk.txt
SPARE_LIST := spares/lp/spares.txt

# Hand-off files named after the revision, around the same cell frl_bridge
HANDOFF_NAME := frl_bridge_lp

# The revision's final DEF with the deskew fix. Release 1.5's is
# grades/lp/final.sha256.
GRADE_FINAL_HASH := eco/deskew_fix/lp.sha256

# Sign-off
GRADE_DESIGN   := grades/lp/design.json
SIGNOFF_CONFIG := signoff/frl_bridge_lp.toml
SIGNOFF_DIR    := build/signoff/frl_bridge_lp
