export DESIGN_NAME = hammerhead
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# SOURCES
# design.json lists the RTL once it exists, else every file in rtl/ is read.
ifneq ($(wildcard $(PROJECT_DIR)/design.json),)
  RTL_FILES := $(shell jq -r --arg root $(PROJECT_DIR) \
    '.files[] | if startswith("/") then . else $$root + "/" + . end' $(PROJECT_DIR)/design.json)
else
  RTL_FILES := $(wildcard $(PROJECT_DIR)/rtl/*.sv)
endif
export VERILOG_FILES ?= $(RTL_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export CORE_LIMITS_SDC = $(PROJECT_DIR)/constraints/core_limits.sdc
export PLATFORM_TCL = $(FLOW_DIR)/scripts/strict_sdc.tcl

# SRAMS
ifeq ($(PDK_ROOT),)
  $(error PDK_ROOT must name the folder that holds ihp-sg13g2)
endif
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# SYNTHESIS
export SYNTH_SCRIPT = $(FLOW_DIR)/scripts/synth.tcl
export BOND_PAD_LIB = $(PROJECT_DIR)/signoff/lib/bondpad_70x70.lib
export POST_SYNTH_TCL = $(FLOW_DIR)/scripts/core_side.tcl
export DONT_USE_CELLS = sg13g2_IOPad*
export SCAN_ENABLE_PORT = scan_en
export CLOCK_GATE_MIN_FLOPS = 8
export REMOVE_ABC_BUFFERS = 1

# FLOORPLAN
# core_side.txt is written after synthesis from the netlist's area. The core
# sits inside the seal ring offset, the bond pad, the pad depth and the gap that
# holds the core ring.
export TARGET_UTILIZATION = 0.53
export KEEPOUT_FRACTION = 0.2
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE = 70
export IO_LENGTH = 180
CORE_RING_GAP = 30

ifeq ($(origin CORE_SIDE),undefined)
  CORE_SIDE := $(shell cat $(RESULTS_DIR)/core_side.txt 2>/dev/null)
endif
export CORE_SIDE
ifneq ($(CORE_SIDE),)
  CORE_ORIGIN := $(shell awk 'BEGIN { print $(IO_SEALRING_OFFSET) + $(IO_BONDPAD_SIZE) + $(IO_LENGTH) + $(CORE_RING_GAP) }')
  CORE_END := $(shell awk 'BEGIN { print $(CORE_ORIGIN) + $(CORE_SIDE) }')
  DIE_SIDE := $(shell awk 'BEGIN { print 2 * $(CORE_ORIGIN) + $(CORE_SIDE) }')
  export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
  export CORE_AREA = $(CORE_ORIGIN) $(CORE_ORIGIN) $(CORE_END) $(CORE_END)
endif

export FOOTPRINT_TCL = $(FLOW_DIR)/scripts/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/scripts/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/scripts/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/pdn.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_replace.tcl
export POST_PDN_TCL = $(FLOW_DIR)/scripts/pad_straps.tcl
export MACRO_PLACE_HALO = 40 40

# PLACEMENT
export PLACE_DENSITY = 0.65
export DONT_BUFFER_PORTS = 1
# The placement stages drop MACRO_PLACE_HALO, so the regions keep their own copy.
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/place_regions.tcl
export REGION_HALO = $(word 1,$(MACRO_PLACE_HALO))
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/place_supplies.tcl

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/global_route.tcl

include $(FLOW_DIR)/config_route.mk
