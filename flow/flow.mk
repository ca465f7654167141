FLOW_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR ?= build/hammerhead
FLOW_THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow

BUILD_PATH = $(abspath $(BUILD_DIR))
RESULTS = $(BUILD_PATH)/results

# ORFS runs in its own folder and writes only below the build folder.
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath $(FLOW_DIR)/config.mk) \
  NUM_CORES=$(FLOW_THREADS) \
  WORK_HOME=$(BUILD_PATH) \
  RESULTS_DIR=$(RESULTS) \
  LOG_DIR=$(BUILD_PATH)/logs \
  REPORTS_DIR=$(BUILD_PATH)/reports \
  OBJECTS_DIR=$(BUILD_PATH)/objects

SYNTH_INPUTS = $(wildcard rtl/*.sv design.json) $(VERILOG_FILES) \
  $(FLOW_DIR)/config.mk constraints/func.sdc constraints/core_limits.sdc $(FLOW_DIR)/scripts/strict_sdc.tcl \
  $(FLOW_DIR)/scripts/synth.tcl $(FLOW_DIR)/scripts/core_side.tcl signoff/lib/bondpad_70x70.lib
FLOORPLAN_INPUTS = $(addprefix $(FLOW_DIR)/scripts/,floorplan.tcl tracks.tcl fastroute.tcl \
  scan_replace.tcl tapcell.tcl pdn.tcl pad_straps.tcl)
PLACE_INPUTS = $(addprefix $(FLOW_DIR)/scripts/,place_regions.tcl post_global_place.tcl scan_stitch.tcl place_repair.tcl place_supplies.tcl)

.PHONY: synth floorplan place check-placed images

synth: $(RESULTS)/1_synth.odb

floorplan: $(RESULTS)/2_floorplan.odb

place: $(RESULTS)/3_place.odb check-placed

images: $(BUILD_PATH)/floorplan.png $(BUILD_PATH)/placement.png $(BUILD_PATH)/routed.png

# The do- targets run a stage without ORFS's own file checks, which would
# otherwise rerun its stock synthesis front end.
$(RESULTS)/1_synth.odb: $(SYNTH_INPUTS)
	$(ORFS) do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(ORFS) do-place

# PLACED DESIGN CHECKS
# The func SDC is read afresh and strictly. Endpoints, macros and supplies are
# checked on every placement, so that the flow stops on a fault.
CHECK_SDC ?= $(abspath constraints/func.sdc)
PLACED_ODB ?= $(RESULTS)/3_place.odb

check-placed: $(PLACED_ODB)
	PLACED_ODB=$(abspath $(PLACED_ODB)) CHECK_SDC=$(CHECK_SDC) \
	  $(ORFS) run RUN_SCRIPT=$(abspath $(FLOW_DIR)/scripts/check_placed.tcl) RUN_LOG_NAME_STEM=check_placed

IMAGE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/scripts/image.tcl

$(BUILD_PATH)/floorplan.png: $(RESULTS)/2_floorplan.odb $(FLOW_DIR)/scripts/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$@ $(IMAGE)

# The placement picture goes into the README, so it is cut to 16 colors.
$(BUILD_PATH)/placement.png: $(RESULTS)/3_place.odb $(FLOW_DIR)/scripts/image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$(BUILD_PATH)/placement_full.png $(IMAGE)
	convert $(BUILD_PATH)/placement_full.png -colors 16 PNG8:$@

$(BUILD_PATH)/routed.png: $(RESULTS)/6_final.odb $(FLOW_DIR)/scripts/route_image.tcl
	IMAGE_ODB=$< IMAGE_PNG=$(BUILD_PATH)/routed_full.png \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit -threads $(FLOW_THREADS) $(FLOW_DIR)/scripts/route_image.tcl
	convert $(BUILD_PATH)/routed_full.png -colors 16 PNG8:$@

include $(FLOW_DIR)/route.mk
