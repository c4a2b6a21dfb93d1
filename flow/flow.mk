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
# Synthesis, floorplan and placement read flow/config.tcl; the later
# stages read flow/config_late.tcl as well, and the routing and view
# stages flow/config_route.tcl.
FLOW_SESSION_EARLY := flow/config.tcl flow/setup.tcl $(FLOW_VIEWS) $(FLOW_CELL_LIBS)
FLOW_SESSION := $(FLOW_SESSION_EARLY) flow/config_late.tcl
FLOW_ROUTE_SESSION := $(FLOW_SESSION) flow/config_route.tcl
FLOW_SDC := constraints/func.sdc constraints/shift.sdc constraints/kangaroo_tnr.sdc /opt/signoff/sdc.tcl

.PHONY: synth floorplan place FORCE
.PRECIOUS: $(FLOW_DIR)/reports/%_summary.digest

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.odb $(FLOW_DIR)/reports/3_place_summary.txt

# Rewrite a stage's digest only when the content of its inputs or the
# tools change, so that a stage is redone for content and not for dates.
# A SPEF file is read without its *DATE line, because the extraction rules
# follow dates and a fresh checkout makes them run again.
define flow_digest
	@mkdir -p $(@D)
	@{ for input in $(sort $(filter-out FORCE,$^)); do \
		case $$input in *.spef) grep -v '^\*DATE ' $$input | sha256sum ;; *) sha256sum < $$input ;; esac; \
	done | sed 's/ .*//'; $(1); } > $@.new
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
$(FLOW_DIR)/2_floorplan.digest: flow/floorplan.tcl flow/scan.tcl $(FLOW_SESSION_EARLY) $(FLOW_DIR)/1_synth.v FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/2_floorplan.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/floorplan.tcl 2>&1 | tee $(FLOW_LOGS)/2_floorplan.log

# Placement, scan chains and timing repair
$(FLOW_DIR)/3_place.digest: flow/place.tcl flow/scan.tcl doc/pin_order.txt $(FLOW_SESSION_EARLY) $(FLOW_SDC) $(FLOW_DIR)/2_floorplan.odb FORCE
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

# Clock tree, with setup and hold repair at both corners
$(FLOW_DIR)/4_cts.digest: flow/cts.tcl $(FLOW_SESSION) $(FLOW_SDC) $(FLOW_DIR)/3_place.odb FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/4_cts.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/cts.tcl 2>&1 | tee $(FLOW_LOGS)/4_cts.log

# Clock figures of the tree on placement estimates
# A figure over its limit is printed and kept in the report; the stage
# goes on, and the final clock report judges.
$(FLOW_DIR)/reports/4_cts_clocks.txt: $(FLOW_DIR)/4_cts.odb scripts/clock_report.tcl
	-set -o pipefail; STAGE=4_cts $(FLOW_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_LOGS)/4_cts_clocks.log

# Global route, repair on its parasitics and antenna repair
# The stage stops on any overflow, before detailed routing.
$(FLOW_DIR)/5_1_global_route.digest: flow/global_route.tcl flow/routing.tcl $(FLOW_ROUTE_SESSION) $(FLOW_SDC) $(FLOW_DIR)/4_cts.odb FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/5_1_global_route.odb: $(FLOW_DIR)/5_1_global_route.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/global_route.tcl 2>&1 | tee $(FLOW_LOGS)/5_1_global_route.log

# Detailed route and fill
$(FLOW_DIR)/5_2_route.digest: flow/route.tcl $(FLOW_ROUTE_SESSION) $(FLOW_DIR)/5_1_global_route.odb FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/5_2_route.odb: $(FLOW_DIR)/5_2_route.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/5_2_route.log

# Post-route repair of slew and capacitance on the routed parasitics
$(FLOW_DIR)/5_3_repair.digest: flow/repair.tcl flow/incremental.tcl flow/routing.tcl $(FLOW_ROUTE_SESSION) $(FLOW_SDC) $(FLOW_DIR)/5_2_route.odb $(FLOW_DIR)/5_2_route_slow.spef $(FLOW_DIR)/5_2_route_fast.spef FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/5_3_repair.odb: $(FLOW_DIR)/5_3_repair.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; REPAIR_FROM=5_2_route REPAIR_TO=5_3_repair $(FLOW_OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW_LOGS)/5_3_repair.log

# Second and third passes of the repair, each on the pass before's own
# extraction, routing only the changed nets again
# The nets that a pass adds have only wire-load estimates there.
define repair_pass
$(FLOW_DIR)/$(2).digest: flow/repair.tcl flow/incremental.tcl flow/routing.tcl $(FLOW_ROUTE_SESSION) $(FLOW_SDC) $(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1)_slow.spef $(FLOW_DIR)/$(1)_fast.spef FORCE
	$$(call flow_digest,openroad -version)

$(FLOW_DIR)/$(2).odb: $(FLOW_DIR)/$(2).digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; REPAIR_FROM=$(1) REPAIR_TO=$(2) REPAIR_REACH=0 $(FLOW_OPENROAD) flow/repair.tcl 2>&1 | tee $(FLOW_LOGS)/$(2).log
endef
$(eval $(call repair_pass,5_3_repair,5_4_repair))
$(eval $(call repair_pass,5_4_repair,5_5_repair))

# Size up the drivers of load pins near the slew limit on the routed wire
$(FLOW_DIR)/5_6_pin_slew.digest: flow/pin_slew.tcl flow/incremental.tcl flow/routing.tcl $(FLOW_ROUTE_SESSION) $(FLOW_SDC) $(FLOW_DIR)/5_5_repair.odb $(FLOW_DIR)/5_5_repair_slow.spef $(FLOW_DIR)/5_5_repair_fast.spef FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/5_6_pin_slew.odb: $(FLOW_DIR)/5_6_pin_slew.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/pin_slew.tcl 2>&1 | tee $(FLOW_LOGS)/5_6_pin_slew.log

# Move placed edge pins off the fixed clock pins
$(FLOW_DIR)/5_7_edge_pins.digest: flow/edge_pins.tcl flow/incremental.tcl flow/routing.tcl $(FLOW_ROUTE_SESSION) $(FLOW_DIR)/5_6_pin_slew.odb FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/5_7_edge_pins.odb: $(FLOW_DIR)/5_7_edge_pins.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/edge_pins.tcl 2>&1 | tee $(FLOW_LOGS)/5_7_edge_pins.log

# Final database, DEF, netlist and abstract, all written before extraction
$(FLOW_DIR)/6_final.digest: flow/finish.tcl $(FLOW_SESSION) $(FLOW_DIR)/5_7_edge_pins.odb FORCE
	$(call flow_digest,openroad -version)

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.lef &: $(FLOW_DIR)/6_final.digest
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; $(FLOW_OPENROAD) flow/finish.tcl 2>&1 | tee $(FLOW_LOGS)/6_final.log

# Parasitics of each corner, from a routed database
$(FLOW_DIR)/%_slow.spef: $(FLOW_DIR)/%.odb flow/extract.tcl flow/config_route.tcl
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; STAGE=$* VIEW_CORNER=slow $(FLOW_OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_LOGS)/$*_extract_slow.log

$(FLOW_DIR)/%_fast.spef: $(FLOW_DIR)/%.odb flow/extract.tcl flow/config_route.tcl
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; STAGE=$* VIEW_CORNER=fast $(FLOW_OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_LOGS)/$*_extract_fast.log

# Liberty of each corner and the SDC of each mode, one corner to a session
# With both corners loaded, the fast view would take the slow clock-to-output.
# The Liberty leaves the ports' driving cell out, and the SDC keeps it, so
# each is written in a session of its own (flow/timing_view.tcl).
$(FLOW_DIR)/kangaroo_tnr_ss_100C_1v60.lib: flow/timing_view.tcl flow/view_driving_cell.tcl flow/config_route.tcl $(FLOW_SDC) $(FLOW_DIR)/6_final_slow.spef
	set -o pipefail; VIEW_CORNER=slow VIEW_MODE=func VIEW_WRITE=liberty $(FLOW_OPENROAD) flow/timing_view.tcl 2>&1 | tee $(FLOW_LOGS)/6_view_slow_func.log

$(FLOW_DIR)/6_final_func.sdc: flow/timing_view.tcl flow/view_driving_cell.tcl flow/config_route.tcl $(FLOW_SDC) $(FLOW_DIR)/6_final_slow.spef
	set -o pipefail; VIEW_CORNER=slow VIEW_MODE=func VIEW_WRITE=sdc $(FLOW_OPENROAD) flow/timing_view.tcl 2>&1 | tee $(FLOW_LOGS)/6_view_slow_func_sdc.log

$(FLOW_DIR)/kangaroo_tnr_ff_n40C_1v95.lib: flow/timing_view.tcl flow/view_driving_cell.tcl flow/config_route.tcl $(FLOW_SDC) $(FLOW_DIR)/6_final_fast.spef
	set -o pipefail; VIEW_CORNER=fast VIEW_MODE=func VIEW_WRITE=liberty $(FLOW_OPENROAD) flow/timing_view.tcl 2>&1 | tee $(FLOW_LOGS)/6_view_fast_func.log

# Typical corner, extracted and written in a session of its own
$(FLOW_DIR)/kangaroo_tnr_tt_025C_1v80.lib $(FLOW_DIR)/6_final_typical.spef &: flow/typical_view.tcl flow/view_driving_cell.tcl flow/config_route.tcl $(FLOW_SDC) $(FLOW_DIR)/6_final.odb
	set -o pipefail; $(FLOW_OPENROAD) flow/typical_view.tcl 2>&1 | tee $(FLOW_LOGS)/6_view_typical.log

$(FLOW_DIR)/6_final_shift.sdc: flow/timing_view.tcl flow/view_driving_cell.tcl flow/config_route.tcl $(FLOW_SDC) $(FLOW_DIR)/6_final_slow.spef
	set -o pipefail; VIEW_CORNER=slow VIEW_MODE=shift VIEW_WRITE=sdc $(FLOW_OPENROAD) flow/timing_view.tcl 2>&1 | tee $(FLOW_LOGS)/6_view_slow_shift.log

# GDS, streamed by KLayout from the final DEF
# The technology file names its LEFs relative to the DEF's folder; with
# any other base the vias are lost with only a warning, so the stream is
# checked for them.
FLOW_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
FLOW_LEFS := $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(FLOW_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(FLOW_DIR)/macros/$(FLOW_SRAM).lef
FLOW_GDS_IN := $(FLOW_PLATFORM)/gds/sky130_fd_sc_hd.gds $(FLOW_SRAM_KIT)/gds/$(FLOW_SRAM).gds

$(FLOW_DIR)/klayout.lyt: $(FLOW_PLATFORM)/sky130hd.lyt $(FLOW_LEFS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
		--lef-files $(FLOW_LEFS) --reference-dir $(FLOW_DIR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(FLOW_DIR)/klayout.lyt $(FLOW_GDS_IN) flow/check_gds.py
	@mkdir -p $(FLOW_LOGS)
	set -o pipefail; klayout -zz -rd design_name=kangaroo_tnr -rd in_def=$(FLOW_DIR)/6_final.def \
		-rd in_files="$(FLOW_GDS_IN)" -rd seal_file= -rd layer_map= -rd out_file=$(@:.gds=.tmp.gds) \
		-rd tech_file=$(FLOW_DIR)/klayout.lyt -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_LOGS)/6_gds.log
	set -o pipefail; klayout -zz -rd gds=$(@:.gds=.tmp.gds) -rd def_path=$(FLOW_DIR)/6_final.def -rd top=kangaroo_tnr \
		-r flow/check_gds.py 2>&1 | tee $(FLOW_LOGS)/6_gds_check.log
	mv $(@:.gds=.tmp.gds) $@

# Hand-off views
.PHONY: cts route repair finish gds lef liberty netlist spef sdc views
cts: $(FLOW_DIR)/4_cts.odb $(FLOW_DIR)/reports/4_cts_clocks.txt
route: $(FLOW_DIR)/5_2_route.odb
repair: $(FLOW_DIR)/5_7_edge_pins.odb
finish: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
lef: $(FLOW_DIR)/6_final.lef
liberty: $(FLOW_DIR)/kangaroo_tnr_ss_100C_1v60.lib $(FLOW_DIR)/kangaroo_tnr_tt_025C_1v80.lib $(FLOW_DIR)/kangaroo_tnr_ff_n40C_1v95.lib
netlist: $(FLOW_DIR)/6_final.v
spef: $(FLOW_DIR)/6_final_slow.spef $(FLOW_DIR)/6_final_typical.spef $(FLOW_DIR)/6_final_fast.spef
sdc: $(FLOW_DIR)/6_final_func.sdc $(FLOW_DIR)/6_final_shift.sdc
views: gds lef liberty netlist spef sdc

# Pin order by edge of the final layout, compared with the released order
# doc/pin_order.txt is the released order, which placement reads; this
# target writes the layout's own and fails where the two differ.
.PHONY: pin-order
pin-order: $(FLOW_DIR)/pin_order.txt
	diff <(grep -v '^#' doc/pin_order.txt) <(grep -v '^#' $<) >$(FLOW_LOGS)/6_pin_order.diff || \
		{ echo "pin-order: FAIL the final layout's pins differ from doc/pin_order.txt ($(FLOW_LOGS)/6_pin_order.diff)"; exit 1; }
	@echo "pin-order: the final layout's pins match doc/pin_order.txt"

$(FLOW_DIR)/pin_order.txt: $(FLOW_DIR)/6_final.odb scripts/pin_order.tcl
	set -o pipefail; PIN_DATABASE=$< PIN_ORDER=$@ $(FLOW_OPENROAD) scripts/pin_order.tcl 2>&1 | tee $(FLOW_LOGS)/6_pin_order.log

# Cells and spread in x of each unit on the final layout
.PHONY: unit-placement
unit-placement: $(FLOW_DIR)/6_final.odb
	set -o pipefail; UNIT_DATABASE=$< $(FLOW_OPENROAD) scripts/unit_placement.tcl 2>&1 | tee $(FLOW_LOGS)/6_unit_placement.log

# Clock report on the final layout with its extracted parasitics
# Limits go on the command line as name=ns pairs, for example
# make clock-report CLOCK_LIMITS="skew=0.3 port_offset=0.2".
.PHONY: clock-report
clock-report: $(FLOW_DIR)/6_final.odb spef
	set -o pipefail; STAGE=6_final CLOCK_LIMITS="$(CLOCK_LIMITS)" $(FLOW_OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(FLOW_LOGS)/6_clock_report.log

# Motion loop paths on the final layout with its extracted parasitics
.PHONY: loop-report
loop-report: $(FLOW_DIR)/6_final.odb spef
	set -o pipefail; STAGE=6_final $(FLOW_OPENROAD) scripts/loop_report.tcl 2>&1 | tee $(FLOW_LOGS)/6_loop_report.log

# Whole sign-off: every stage to GDS, then two branches side by side, the
# sign-off command and the project's own checks on the base revision, and
# the same for the ECO revision on the base's final database. A branch runs
# each of its steps even when an earlier one failed, and the target fails
# if any step did. Each branch writes its own log, and the lines of both
# come out with the branch's name in front. The base branch's sign-off
# takes SIGNOFF_CORES cores and the ECO layout its ECO_THREADS. The two
# sign-off runs take turns on a lock, since with --record each writes
# runs/signoff.csv.
SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=
SIGNOFF_LOGS := build/signoff/logs
SIGNOFF_LOCK := $(SIGNOFF_LOGS)/record.lock
export SIGNOFF_LOCK
.PHONY: signoff
signoff:
	@echo "signoff: make views"; \
	$(MAKE) --no-print-directory views || { echo "signoff: failed: views"; exit 1; }
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.failed; \
	{ for step in "signoff-run" four-state bench clock-report scan-check derate-check check-placed loop-report; do \
		echo "signoff: make $$step"; \
		if [ "$$step" = signoff-run ]; then \
			flock $(SIGNOFF_LOCK) signoff run $(CONFIG) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS) \
				|| echo $$step >> $(SIGNOFF_LOGS)/base.failed; \
		else \
			$(MAKE) --no-print-directory $$step || echo $$step >> $(SIGNOFF_LOGS)/base.failed; \
		fi; \
	done 2>&1 | tee $(SIGNOFF_LOGS)/base.log | sed -u 's/^/base: /'; } & \
	{ $(MAKE) --no-print-directory eco-signoff 2>&1 || echo eco-signoff >> $(SIGNOFF_LOGS)/eco.failed; } \
		| tee $(SIGNOFF_LOGS)/eco.log | sed -u 's/^/eco: /' & \
	wait; \
	failed="$$(cat $(SIGNOFF_LOGS)/*.failed 2>/dev/null | tr '\n' ' ')"; \
	if [ -n "$$failed" ]; then echo "signoff: failed: $$failed"; exit 1; fi; \
	echo "signoff: every step passed"

# Picture of the final database's cells, coloured by unit
.PHONY: image-cells
image-cells: runs/layout_cells.png

runs/layout_cells.png: $(FLOW_DIR)/6_final.odb scripts/dump_placement.tcl scripts/render_placement.py
	LAYOUT_DATABASE=$(FLOW_DIR)/6_final.odb LAYOUT_DUMP=$(FLOW_DIR)/6_final_cells.txt openroad -no_init -exit scripts/dump_placement.tcl
	python3 scripts/render_placement.py $(FLOW_DIR)/6_final_cells.txt $@ 1200

# Picture of the routed layout for the run records
# It shows cell outlines and the signal layers met1 to met3.
.PHONY: image
image: runs/layout_routed.png

runs/layout_routed.png: $(FLOW_DIR)/6_final.gds flow/layout_image.py
	klayout -zz -rd gds=$< -rd layer_properties=$(FLOW_PLATFORM)/sky130hd.lyp -rd layers="235/4,68/20,69/20,70/20" \
		-rd image=$@ -rd width=1200 -rd height=560 -r flow/layout_image.py
