# Kangaroo-TNR physical flow

FLOW_DIR ?= build/flow
FLOW_HOME ?= /opt/orfs/flow
RTL_FILE_LIST ?= rtl/files.f
FLOW_SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
FLOW_SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
FLOW_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
FLOW_ENV := FLOW_DIR=$(FLOW_DIR) FLOW_HOME=$(FLOW_HOME) RTL_FILE_LIST=$(RTL_FILE_LIST)
FLOW_OPENROAD := $(FLOW_ENV) openroad -no_init -exit
FLOW_LOGS := $(FLOW_DIR)/logs

# Stage inputs
FLOW_RTL := $(RTL_FILE_LIST) $(shell sed -e 's://.*::' -e 's:\#.*::' -e '/^ *+/d' $(RTL_FILE_LIST) 2>/dev/null)
FLOW_VIEWS := $(FLOW_DIR)/macros/$(FLOW_SRAM).lef $(FLOW_DIR)/macros/$(FLOW_SRAM)_TT_1p8V_25C.lib
FLOW_SESSION := flow/config.tcl flow/setup.tcl $(FLOW_VIEWS) $(FLOW_CELL_LIBS)
FLOW_SDC := constraints/func.sdc constraints/shift.sdc constraints/kangaroo_tnr.sdc /opt/signoff/sdc.tcl

.PHONY: synth floorplan place FORCE
.PRECIOUS: $(FLOW_DIR)/reports/%_summary.digest

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/reports/3_place_summary.txt

# Rewrite a stage's digest only when the content of its inputs or the
# tools change, so that a stage is redone for content and not for dates.
define flow_digest
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | sed 's/ .*//'; $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "flow: $(@F) changed"; fi
endef

# SRAM run-time views
$(FLOW_DIR)/views.digest: flow/views.tcl $(FLOW_SRAM_KIT)/lef/$(FLOW_SRAM).lef $(FLOW_SRAM_KIT)/lib/$(FLOW_SRAM)_TT_1p8V_25C.lib FORCE
	$(call flow_digest,tclsh <<< 'puts [info patchlevel]')

$(FLOW_VIEWS) &: $(FLOW_DIR)/views.digest
	tclsh flow/views.tcl $(FLOW_SRAM) $(FLOW_DIR)/macros

# Synthesis
$(FLOW_DIR)/1_synth.digest: flow/synth.tcl flow/config.tcl $(FLOW_RTL) $(FLOW_VIEWS) $(FLOW_CELL_LIBS) FORCE
	$(call flow_digest,yosys -V)

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/1_synth.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_ENV) yosys -c flow/synth.tcl 2>&1 | tee $(FLOW_LOGS)/1_synth.log

# Floorplan, scan flops and power grid
$(FLOW_DIR)/2_floorplan.digest: flow/floorplan.tcl flow/scan.tcl $(FLOW_SESSION) $(FLOW_DIR)/1_synth.v FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_floorplan.log

# Placement, scan chains and timing repair
$(FLOW_DIR)/3_place.digest: flow/place.tcl flow/scan.tcl $(FLOW_SESSION) $(FLOW_SDC) $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/3_place.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/place.tcl 2>&1 | tee $(FLOW_LOGS)/3_place.log

# Stage reports: timing in functional mode, area and congestion
$(FLOW_DIR)/reports/%_summary.digest: flow/report.tcl $(FLOW_SESSION) $(FLOW_SDC) $(FLOW_DIR)/%.odb FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/reports/%_summary.txt: $(FLOW_DIR)/reports/%_summary.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; STAGE=$* $(FLOW_OPENROAD) flow/report.tcl 2>&1 | tee $(FLOW_LOGS)/$*_report.log

# Checks of the placed design, as CI runs them
.PHONY: ci-place check-placed check-early
ci-place: place

check-placed: $(FLOW_DIR)/3_place.odb
	$(FLOW_OPENROAD) scripts/check_placed.tcl

check-early: $(FLOW_DIR)/3_place.odb
	signoff run signoff/kangaroo_tnr.toml --early $(FLOW_DIR)/3_place.odb --out build/signoff/early
