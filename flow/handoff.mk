HANDOFF_DIR = $(BUILD_PATH)/handoff
HANDOFF_LOGS = $(BUILD_PATH)/logs/handoff
HANDOFF_THREADS = 2
FUNC_IR_REPORT ?= $(BUILD_PATH)/func_ir/func_ir_report.txt
SHIFT_IR_REPORT ?= $(BUILD_PATH)/shift_ir/shift_ir_report.txt
HANDOFF_OPENROAD = openroad -exit -no_splash -threads $(HANDOFF_THREADS)

ifneq ($(filter handoff,$(MAKECMDGOALS)),)
  ifeq ($(HANDOFF_RUN),)
    $(error HANDOFF_RUN must name the run that the views come from, for example HANDOFF_RUN=route-1)
  endif
endif

# CORNERS
PLATFORM_LIB = $(FLOW_HOME)/platforms/ihp-sg13g2/lib
PLATFORM_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SRAM_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
SRAM_NAMES = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist
CORNER_slow = slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
CORNER_typ = typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C
CORNER_fast = fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
corner_libs = $(PLATFORM_LIB)/sg13g2_io_$(word 2,$(CORNER_$(1))).lib signoff/lib/sg13g2_iopadanalog.lib \
  $(foreach sram,$(SRAM_NAMES),$(SRAM_LIB)/$(sram)_$(word 3,$(CORNER_$(1))).lib)
handoff_libs = $(PLATFORM_LIB)/sg13g2_stdcell_$(word 1,$(CORNER_$(1))).lib $(call corner_libs,$(1))

# The platform's OpenRCX rules hold one nominal model. Slow and fast scale
# its capacitance by 1.12 and 0.88 and keep its resistance, as the sign-off
# corners do.
HANDOFF_RCX_RULES = $(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
RC_SCALE_slow = 1.12
RC_SCALE_typ = 1.0
RC_SCALE_fast = 0.88

# The 47 signal ports and the 4 reserved pads meet their bond pads by pin
# overlap, so their nets have no wire to extract, and the reserved pads'
# padres pins are open.
HANDOFF_UNANNOTATED = 55

HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/,hammerhead.gds hammerhead.v hammerhead_pg.v hammerhead.lef \
  $(foreach corner,slow typ fast,hammerhead_$(corner).lib hammerhead_$(corner).spef) \
  $(foreach mode,func shift capture,hammerhead_$(mode).sdc) \
  hammerhead_pinout.csv hammerhead_scan_chains.txt func_ir_report.txt shift_ir_report.txt)

.PHONY: handoff pinout-doc

handoff: $(HANDOFF_DIR)/hammerhead_manifest.txt

$(HANDOFF_DIR) $(HANDOFF_LOGS):
	mkdir -p $@

# COPIES
$(HANDOFF_DIR)/hammerhead.gds: $(RESULTS)/6_final.gds | $(HANDOFF_DIR)
	install -m 644 $< $@

$(HANDOFF_DIR)/hammerhead_%.sdc: constraints/%.sdc | $(HANDOFF_DIR)
	install -m 644 $< $@

$(HANDOFF_DIR)/hammerhead_scan_chains.txt: $(SCAN_CHAINS) | $(HANDOFF_DIR)
	install -m 644 $< $@

$(HANDOFF_DIR)/func_ir_report.txt: $(FUNC_IR_REPORT) | $(HANDOFF_DIR)
	install -m 644 $< $@

$(HANDOFF_DIR)/shift_ir_report.txt: $(SHIFT_IR_REPORT) | $(HANDOFF_DIR)
	install -m 644 $< $@

# NETLISTS AND ABSTRACT
$(HANDOFF_DIR)/hammerhead.v $(HANDOFF_DIR)/hammerhead_pg.v $(HANDOFF_DIR)/hammerhead.lef &: $(RESULTS)/6_final.odb \
    $(FLOW_DIR)/scripts/handoff_views.tcl | $(HANDOFF_DIR) $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_DIR=$(HANDOFF_DIR) \
	  $(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/netlists.log 2>&1 \
	  || { rm -f $(addprefix $(HANDOFF_DIR)/,hammerhead.v hammerhead_pg.v hammerhead.lef); \
	       tail -n 20 $(HANDOFF_LOGS)/netlists.log; exit 1; }

# CORNER VIEWS
# Parasitics and the timing view of a corner come from one session.
$(HANDOFF_DIR)/hammerhead_%.lib $(HANDOFF_DIR)/hammerhead_%.spef: $(RESULTS)/6_final.odb constraints/func.sdc \
    $(FLOW_DIR)/scripts/handoff_views.tcl | $(HANDOFF_DIR) $(HANDOFF_LOGS)
	HANDOFF_ODB=$< HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$* HANDOFF_LIBS="$(call handoff_libs,$*)" \
	  HANDOFF_RCX_RULES=$(HANDOFF_RCX_RULES) HANDOFF_RC_SCALE=$(RC_SCALE_$*) HANDOFF_SDC=$(abspath constraints/func.sdc) \
	  $(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/handoff_views.tcl > $(HANDOFF_LOGS)/$*.log 2>&1 \
	  || { rm -f $(HANDOFF_DIR)/hammerhead_$*.lib $(HANDOFF_DIR)/hammerhead_$*.spef; \
	       tail -n 20 $(HANDOFF_LOGS)/$*.log; exit 1; }

# PINOUT
$(HANDOFF_DIR)/hammerhead_pinout.csv: $(RESULTS)/6_final.odb $(FLOW_DIR)/scripts/pinout.tcl | $(HANDOFF_DIR) $(HANDOFF_LOGS)
	PINOUT_ODB=$< PINOUT_CSV=$@ $(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/pinout.tcl > $(HANDOFF_LOGS)/pinout.log 2>&1 \
	  || { rm -f $@; tail -n 20 $(HANDOFF_LOGS)/pinout.log; exit 1; }

pinout-doc: $(RESULTS)/6_final.odb $(FLOW_DIR)/scripts/pinout.tcl
	PINOUT_ODB=$< PINOUT_RST=doc/pinout.rst $(HANDOFF_OPENROAD) $(FLOW_DIR)/scripts/pinout.tcl

# READ-BACK
# The log is copied into the hand-off folder only when every view passed, and
# the folder holds no manifest while the read-back runs or after it failed.
$(HANDOFF_DIR)/hammerhead_readback.log: $(HANDOFF_VIEWS) $(RESULTS)/6_final.odb \
    $(wildcard $(FLOW_DIR)/scripts/handoff_readback.*) | $(HANDOFF_LOGS)
	rm -f $@ $(HANDOFF_DIR)/hammerhead_manifest.txt
	READBACK_ODB=$(RESULTS)/6_final.odb READBACK_UNANNOTATED=$(HANDOFF_UNANNOTATED) \
	  READBACK_CELL_LEFS="$(PLATFORM_LEF)/sg13g2_stdcell.lef $(PLATFORM_LEF)/sg13g2_io.lef $(SRAM_NAMES:%=$(SRAM_LEF)/%.lef)" \
	  READBACK_LIBS_slow="$(call handoff_libs,slow)" READBACK_LIBS_typ="$(call handoff_libs,typ)" \
	  READBACK_LIBS_fast="$(call handoff_libs,fast)" \
	  $(FLOW_DIR)/scripts/handoff_readback.sh $(HANDOFF_DIR) $(HANDOFF_LOGS) $(HANDOFF_LOGS)/readback.log
	cp $(HANDOFF_LOGS)/readback.log $@

# MANIFEST
# A file in the hand-off folder that no rule writes stops the manifest, so
# that nothing stale reaches integration.
$(HANDOFF_DIR)/hammerhead_manifest.txt: $(HANDOFF_DIR)/hammerhead_readback.log
	set -e; \
	commit=$$(git rev-parse HEAD); \
	changes=$$(git status --porcelain); \
	tree=clean; [ -z "$$changes" ] || tree="dirty, with uncommitted changes"; \
	unlisted=$$(ls $(HANDOFF_DIR) | grep -vxF -e $(@F) $(addprefix -e ,$(notdir $(HANDOFF_VIEWS) $<)) || true); \
	if [ -n "$$unlisted" ]; then echo "HANDOFF FAIL: no rule writes" $$unlisted "in $(HANDOFF_DIR)"; exit 1; fi; \
	cd $(HANDOFF_DIR); \
	{ echo "Hand-off views of hammerhead, listed by make handoff (flow/handoff.mk)."; \
	  echo; \
	  echo "run     $(HANDOFF_RUN)"; \
	  echo "commit  $$commit"; \
	  echo "tree    $$tree"; \
	  echo; \
	  printf '%-28s %12s  %s\n' file bytes sha256; \
	  for file in $(notdir $(HANDOFF_VIEWS) $<); do \
	    printf '%-28s %12s  %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d ' ' -f 1); \
	  done; } > $(HANDOFF_LOGS)/manifest.txt; \
	mv $(HANDOFF_LOGS)/manifest.txt $@
