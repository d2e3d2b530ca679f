# Komarno-PBC flow settings

# Design
export PLATFORM        = asap7
export DESIGN_NAME     = pbc_top
export DESIGN_NICKNAME = pbc_top
export VERILOG_FILES  ?= $(filter rtl/%,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Constraints. Sign-off holds scan_en by case analysis, but the flow leaves it free so that hold repair
# also covers the shift paths.
export SDC_FILE         = flow/pbc_top/func.sdc
export PBC_SDC_FILE     = flow/pbc_top/func.sdc
export PBC_SCAN_EN_FREE = 1

# Macros
export PBC_MACROS      = fakeram7_64x256 fakeram_32x46 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(PBC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(PBC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Libraries and corners. The platform's default corner is the fast one.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = WC BC
export WC_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export BC_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis. The RTL imports a package, which only the slang front end reads.
export SYNTH_HDL_FRONTEND     = slang
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# Floorplan. The stock outline is a first estimate, which floorplan.tcl replaces once the flops are
# scan twins. The outline is fixed at RTL freeze: 54% of the frozen netlist's cells and macros (10,919 and
# 19,507 um2) over the core gave a 2:1 die of 339.12 x 169.56 um.
export PBC_DIE_WIDTH      = 339.12
export CORE_UTILIZATION   = 54
export CORE_ASPECT_RATIO  = 0.5
export PBC_UTILIZATION    = 54
export PBC_MACRO_HALO     = 2
export MACRO_ROWS_HALO_X  = $(PBC_MACRO_HALO)
export MACRO_ROWS_HALO_Y  = $(PBC_MACRO_HALO)
export POST_FLOORPLAN_TCL = flow/pbc_top/floorplan.tcl
export IO_CONSTRAINTS     = flow/pbc_top/pins.tcl
export PDN_TCL            = flow/pbc_top/pdn.tcl

# Placement
# The cells fill about 30% of the core outside the macros. At a density of 0.62 the placer packed them
# into the middle and left the west and east edges empty, and detailed routing met 40,000 violations in
# its first pass. 0.40 spreads them over the whole core.
export PLACE_DENSITY         = 0.40
# One site of padding each side at legalization keeps neighbouring cells' M1 pins apart, so that their M2
# access points do not meet end to end: end-of-line keep-out on M2 was the largest class of r06's first
# detailed-routing pass (8,880 of 35,316 violations).
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export POST_GLOBAL_PLACE_TCL = flow/pbc_top/scan.tcl
export POST_DETAIL_PLACE_TCL = flow/pbc_top/place.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# Clock tree, routing and the final stage
include flow/pbc_top/backend.mk
