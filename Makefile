FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Detailed routing of this design peaked at 42 GB on 8 threads, so it runs on
# fewer; its memory grows with the thread count.
ROUTE_CORES ?= 6
# repair round on the routed database (flow/eco_repair.tcl): slack margins in
# ps, slew and capacitance margin in percent of the limits, input port buffer
# The setup margin overfixes, since the round estimates the nets that it
# touches from the placement, which read better than extraction: its result
# was 20.9 ps (release_s13) and 31.2 ps (release_s14) worse extracted than
# estimated, which left -5.8 and -16.1 ps at a margin of 15.
ECO_SETUP_MARGIN ?= 30
ECO_HOLD_MARGIN ?= 10
# The round reads the wires of the route stage's first pass, and the full
# reroute after it lengthens them: in chk34, nets of u_seqgen that it left
# alone went from 240 to 280 ps at FF (16%), and a net that read 267 ps there
# read 304 ps after the reroute and 299 ps in the sign-off of that database,
# while rebuilds of the same commit elsewhere read 330 ps at sign-off against
# the limit of 320 ps (runs/slew_s18.rst). At 30% the round repairs every net
# above 224 ps. Capacitance keeps its margin of 10%.
ECO_SLEW_MARGIN ?= 30
ECO_CAP_MARGIN ?= 10
ECO_PORT_BUFFER ?= BUFx2_ASAP7_75t_L
ECO_PORT_FANOUT_BUFFER ?= BUFx12f_ASAP7_75t_L
# all: the router routes every net again on the kept guides (changed: only the
# nets of changed cells, which stopped twice with DRT-1231 in route_s9)
ECO_ROUTE ?= all
# With ECO_ROUTE = all, no wire of the route stage reaches the final database:
# its detailed routing only gives the ECO stage's extraction its wires, so it
# stops after pass 0, which routes every net (26 minutes of the 65 that passes
# 0 and 1 took in release_s11, where pass 1 took the violations from 41,570 to
# 5,612). With only the changed nets rerouted, it routes to the end.
ROUTE_END_ITERATION ?= $(if $(filter all,$(ECO_ROUTE)),0,64)
ROUTE_SETTINGS = DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION)
# bounds on the flavour swaps that follow it (flow/eco_swap.tcl)
ECO_MAX_SWAPS ?= 5000
ECO_MAX_MINUTES ?= 20
# hold endpoints below this slack in ps get slower flavours after the swaps
ECO_HOLD_SWAP_MARGIN ?= 5
# setup endpoints below this slack in ps have their registers tried in faster
# flavours after the ECO stage (flow/eco_fix.tcl)
ECO_FIX_MARGIN ?= 15
ECO_SETTINGS = ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(ECO_CAP_MARGIN) ECO_PORT_BUFFER=$(ECO_PORT_BUFFER) ECO_PORT_FANOUT_BUFFER=$(ECO_PORT_FANOUT_BUFFER) \
	ECO_MAX_SWAPS=$(ECO_MAX_SWAPS) ECO_MAX_MINUTES=$(ECO_MAX_MINUTES) ECO_ROUTE=$(ECO_ROUTE) \
	ECO_HOLD_SWAP_MARGIN=$(ECO_HOLD_SWAP_MARGIN)
FIX_SETTINGS = ECO_FIX_MARGIN=$(ECO_FIX_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN)
FLOW_WORK ?= build/flow
CONFIG := signoff/ceq.toml

# DFFHQx4 has no scan twin, and the platform overwrites this list unless it
# comes from the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs_cores = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(1) \
	DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(call orfs_cores,$(NUM_CORES))

RESULTS := $(FLOW_WORK)/results/asap7/ceq/base
STAMPS := $(FLOW_WORK)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_INPUTS := $(RTL) flow/config.mk flow/synth.tcl constraints/func.sdc
# the parts of design.json that synthesis reads, so that a change of the
# bench's runs leaves the layout standing
SYNTH_DESIGN := $(STAMPS)/design_synth.json
FLOORPLAN_INPUTS := flow/setup.tcl flow/plan.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := flow/columns.tcl flow/post_place.tcl flow/stitch.tcl flow/checks.tcl
CTS_INPUTS := flow/clock.tcl flow/post_clock.tcl flow/clock_trees.tcl
ROUTE_INPUTS :=
ECO_INPUTS := flow/extract.tcl flow/eco_clock.tcl flow/clock_trees.tcl flow/eco_repair.tcl flow/eco_route.tcl flow/eco_swap.tcl
FIX_INPUTS := flow/eco_fix.tcl
FINISH_INPUTS := flow/final.tcl

.PHONY: all synth floorplan place gplace cts route eco fix finish ci check-floorplan early xcheck signoff clean picture FORCE

all: finish

# Each stage reruns only when the hash of its inputs, which includes the hash of
# the stage before it and the cells barred from use, differs from the one
# recorded at its last run.
define stage_hash
	@mkdir -p $(STAMPS)
	@{ sha256sum $(1); echo '$(DONT_USE)' $(2); } | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.hash: FORCE
	@mkdir -p $(STAMPS)
	@python3 -c 'import json, sys; design = json.load(open("design.json")); design.pop("bench"); json.dump(design, sys.stdout, sort_keys=True)' > $(SYNTH_DESIGN)
	$(call stage_hash,$(SYNTH_DESIGN) $(SYNTH_INPUTS))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stage_hash,$(STAMPS)/synth.hash $(FLOORPLAN_INPUTS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stage_hash,$(STAMPS)/floorplan.hash $(PLACE_INPUTS))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stage_hash,$(STAMPS)/place.hash $(CTS_INPUTS))

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call stage_hash,$(STAMPS)/cts.hash $(ROUTE_INPUTS),'$(ROUTE_SETTINGS)')

$(STAMPS)/eco.hash: $(STAMPS)/route.hash FORCE
	$(call stage_hash,$(STAMPS)/route.hash $(ECO_INPUTS),'$(ECO_SETTINGS)')

$(STAMPS)/fix.hash: $(STAMPS)/eco.hash FORCE
	$(call stage_hash,$(STAMPS)/eco.hash $(FIX_INPUTS),'$(FIX_SETTINGS)')

$(STAMPS)/finish.hash: $(STAMPS)/fix.hash FORCE
	$(call stage_hash,$(STAMPS)/fix.hash $(FINISH_INPUTS))

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) clean_synth
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

# global placement alone, for CI: no resizing or timing repair
$(STAMPS)/gplace.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt
	$(call orfs_cores,$(ROUTE_CORES)) do-5_2_route $(ROUTE_SETTINGS)
	$(ORFS) do-5_3_fillcell
	touch $@

# The routed wires are extracted in sessions of their own, which write no
# database. The repair round reads them and routes what it changes, the swap
# stage reads the wires of that result and changes no wire, and the final
# database is extracted again for each corner alone, for the record.
$(STAMPS)/eco.done: $(STAMPS)/eco.hash $(STAMPS)/route.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
		EXTRACT_DB=5_3_fillcell.odb EXTRACT_SPEF=$(abspath $(RESULTS))/5_4_routed.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_repair.tcl RUN_LOG_NAME_STEM=5_4_eco \
		ECO_SPEF=$(abspath $(RESULTS))/5_4_routed.spef $(ECO_SETTINGS)
	$(call orfs_cores,$(ROUTE_CORES)) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract_repaired \
		EXTRACT_DB=5_4_repaired.odb EXTRACT_SPEF=$(abspath $(RESULTS))/5_4_repaired.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_swap.tcl RUN_LOG_NAME_STEM=5_4_swap \
		ECO_SPEF=$(abspath $(RESULTS))/5_4_repaired.spef $(ECO_SETTINGS)
	for corner in slow fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract_$$corner CORNERS=$$corner \
			EXTRACT_DB=5_route.odb EXTRACT_SPEF=$(abspath $(RESULTS))/5_5_$$corner.spef || exit 1; \
	done
	touch $@

# Register flavours for the last setup endpoints (flow/eco_fix.tcl), on the
# ECO stage's result. That result is kept as 5_5_eco.odb, copied again only
# when the ECO stage has run since, so that this stage repeats from it and
# not from its own output.
$(STAMPS)/fix.done: $(STAMPS)/fix.hash $(STAMPS)/eco.done
	if [ ! -f $(RESULTS)/5_5_eco.odb ] || [ $(STAMPS)/eco.done -nt $(RESULTS)/5_5_eco.odb ]; then \
		cp $(RESULTS)/5_route.odb $(RESULTS)/5_5_eco.odb; fi
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_fix \
		ECO_SPEF=$(abspath $(RESULTS))/5_4_repaired.spef $(FIX_SETTINGS)
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/fix.done
	$(ORFS) do-finish do-gds PRE_FINAL_REPORT_TCL=$(CURDIR)/flow/final.tcl
	touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
gplace: $(STAMPS)/gplace.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
eco: $(STAMPS)/eco.done
fix: $(STAMPS)/fix.done
finish: $(STAMPS)/finish.done

# floorplan and scan targets on the placed database
check-floorplan: place
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb

ci:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants
	$(MAKE) --no-print-directory xcheck
	$(MAKE) gplace
	PLACE_IN=$(RESULTS)/3_3_place_gp.odb PLACE_OUT=$(RESULTS)/3_3_place_legal.odb \
		openroad -no_init -exit -threads $(NUM_CORES) flow/legalize.tcl
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_legal.odb
	CHECK_DB=$(RESULTS)/3_3_place_legal.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

# hand-off views and the project's own checks on the final database
# The check targets build nothing of the flow: they read FINAL_DB, or the
# database named on the command line, and fail if it is missing.
.PHONY: views check-sites check-clock check-power check-views
VIEWS := build/views
CHECKS := build/checks
FINAL_DB ?= $(RESULTS)/6_final.odb
CHECK_SPEF ?=
CHECK_ENV = PROJECT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)

# a variable of the flow, such as the Liberty files of a corner (WC, TC, BC)
flow_var = $(shell $(ORFS) $(addprefix print-,$(1)) | sed -n 's/^[A-Z_]*: //p')
liberty = $(call flow_var,$(1)_NLDM_LIB_FILES ADDITIONAL_LIBS)

WRITE_VIEW = $(CHECK_ENV) VIEW_DB=$(FINAL_DB) VIEW_SDC=constraints/func.sdc VIEW_SPEF=$(VIEWS)/ceq.spef $(OPENROAD) scripts/write_view.tcl

views: finish
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/ceq.gds
	VIEW=lef VIEW_OUT=$(VIEWS)/ceq.lef $(WRITE_VIEW)
	VIEW=spef VIEW_OUT=$(VIEWS)/ceq.spef VIEW_RULES=$(call flow_var,RCX_RULES) $(WRITE_VIEW)
	VIEW=liberty VIEW_CORNER=SS VIEW_LIBS="$(call liberty,WC)" VIEW_OUT=$(VIEWS)/ceq_SS.lib VIEW_MIN_OUT=$(VIEWS)/ceq_SS_output_min.csv $(WRITE_VIEW)
	VIEW=liberty VIEW_CORNER=TT VIEW_LIBS="$(call liberty,TC)" VIEW_OUT=$(VIEWS)/ceq_TT.lib VIEW_MIN_OUT=$(VIEWS)/ceq_TT_output_min.csv $(WRITE_VIEW)
	VIEW=liberty VIEW_CORNER=FF VIEW_LIBS="$(call liberty,BC)" VIEW_OUT=$(VIEWS)/ceq_FF.lib VIEW_MIN_OUT=$(VIEWS)/ceq_FF_output_min.csv $(WRITE_VIEW)
	for corner in SS TT FF; do tclsh scripts/liberty_supplies.tcl $(VIEWS)/ceq_$$corner.lib VDD VSS || exit 1; done
	VIEW=netlist VIEW_LIBS="$(call liberty,TC)" VIEW_OUT=$(VIEWS)/ceq.v $(WRITE_VIEW)
	VIEW=sdc VIEW_LIBS="$(call liberty,WC)" VIEW_OUT=$(VIEWS)/ceq.sdc $(WRITE_VIEW)
	VIEW=placement VIEW_SITES=$(RESULTS)/columns.sites VIEW_OUT=$(VIEWS)/ceq_placement.tcl $(WRITE_VIEW)

check-sites:
	CHECK_DB=$(FINAL_DB) CHECK_SITES=$(RESULTS)/columns.sites $(OPENROAD) scripts/check_sites.tcl

# The views against FINAL_DB and against the port timing of the sign-off run
# beside SIGNOFF_REPORT, which must have timed the same database.
check-views:
	CHECK_DB=$(FINAL_DB) CHECK_VIEWS=$(VIEWS) CHECK_SIGNOFF=$(dir $(SIGNOFF_REPORT)) $(OPENROAD) scripts/check_views.tcl

# one corner a session
CLOCK_CHECK = $(CHECK_ENV) CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=constraints/func.sdc $(OPENROAD) scripts/check_clock.tcl

check-clock:
	status=0; \
	for analysis in on_chip_variation single; do \
		CHECK_ANALYSIS=$$analysis CHECK_CORNER=SS CHECK_LIBS="$(call liberty,WC)" $(CLOCK_CHECK) || status=1; \
		CHECK_ANALYSIS=$$analysis CHECK_CORNER=FF CHECK_LIBS="$(call liberty,BC)" $(CLOCK_CHECK) || status=1; \
	done; \
	exit $$status

# clk sinks grouped by tree and by what drives their leaf buffer, with the
# clock paths of the worst setup and hold pair, one corner a session
CLOCK_GROUPS = $(CHECK_ENV) CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_SDC=constraints/func.sdc $(OPENROAD) scripts/report_clock_groups.tcl

.PHONY: report-clock-groups
report-clock-groups:
	CHECK_CORNER=SS CHECK_LIBS="$(call liberty,WC)" $(CLOCK_GROUPS)
	CHECK_CORNER=FF CHECK_LIBS="$(call liberty,BC)" $(CLOCK_GROUPS)

# Paths between the two clocks, hold at FF and setup at SS, one corner a
# session. The SS session joins the FF listing into one table.
REPORTS := build/reports
SLOW_SPEF ?= $(RESULTS)/5_5_slow.spef
FAST_SPEF ?= $(RESULTS)/5_5_fast.spef
DOMAIN_REPORT = $(CHECK_ENV) REPORT_DB=$(FINAL_DB) REPORT_SDC=constraints/func.sdc $(OPENROAD) scripts/report_domains.tcl

.PHONY: report-domains report-layers
report-domains:
	mkdir -p $(REPORTS)
	rm -f $(REPORTS)/domains_FF.txt $(REPORTS)/domains_SS.txt $(REPORTS)/domains.txt
	REPORT_CORNER=FF REPORT_SPEF=$(FAST_SPEF) REPORT_LIBS="$(call liberty,BC)" REPORT_OUT=$(REPORTS)/domains_FF.txt \
		$(DOMAIN_REPORT)
	REPORT_CORNER=SS REPORT_SPEF=$(SLOW_SPEF) REPORT_LIBS="$(call liberty,WC)" REPORT_OUT=$(REPORTS)/domains_SS.txt \
		REPORT_JOIN=$(REPORTS)/domains_FF.txt REPORT_TABLE=$(REPORTS)/domains.txt $(DOMAIN_REPORT)

# routed layers of the estimate macros' write-data and address nets
report-layers:
	mkdir -p $(REPORTS)
	REPORT_DB=$(FINAL_DB) REPORT_OUT=$(REPORTS)/layers.txt $(OPENROAD) scripts/report_layers.tcl

# The flow's wire RC (WIRE_RC) against the extraction. The net table of the
# final database and its fit, then the worst endpoints' slack on estimates and
# on the extraction, on that database and on the repaired one with only the
# repair round's nets estimated, setup at SS and hold at FF, one corner a
# session.
WIRE_RC ?= flow/setup.tcl
WIRE_RC_OUT ?= $(REPORTS)/wire_rc
WIRE_RC_TIMING = $(CHECK_ENV) REPORT_SDC=constraints/func.sdc REPORT_RC=$(WIRE_RC) FLOW_SCAN_FREE=1 \
	$(OPENROAD) scripts/wire_rc_timing.tcl

.PHONY: report-wire-rc
report-wire-rc:
	mkdir -p $(WIRE_RC_OUT)
	$(CHECK_ENV) REPORT_DB=$(RESULTS)/5_route.odb REPORT_SPEF=$(SLOW_SPEF) REPORT_RC=$(WIRE_RC) \
		REPORT_LIBS="$(call liberty,WC)" REPORT_OUT=$(WIRE_RC_OUT)/nets.csv $(OPENROAD) scripts/wire_rc_nets.tcl
	python3 scripts/fit_wire_rc.py $(WIRE_RC_OUT)/nets.csv $(FLOW_HOME)/platforms/asap7/setRC.tcl > $(WIRE_RC_OUT)/fit.txt
	REPORT_DB=$(RESULTS)/5_route.odb REPORT_SPEF=$(SLOW_SPEF) REPORT_CORNER=SS REPORT_LIBS="$(call liberty,WC)" \
		REPORT_OUT=$(WIRE_RC_OUT)/route_SS.csv $(WIRE_RC_TIMING)
	REPORT_DB=$(RESULTS)/5_route.odb REPORT_SPEF=$(FAST_SPEF) REPORT_CORNER=FF REPORT_LIBS="$(call liberty,BC)" \
		REPORT_OUT=$(WIRE_RC_OUT)/route_FF.csv $(WIRE_RC_TIMING)
	REPORT_DB=$(RESULTS)/5_4_repaired.odb REPORT_BEFORE_DB=$(RESULTS)/5_3_fillcell.odb REPORT_SPEF=$(RESULTS)/5_4_repaired.spef \
		REPORT_CORNER=SS REPORT_LIBS="$(call liberty,WC)" REPORT_OUT=$(WIRE_RC_OUT)/round_SS.csv $(WIRE_RC_TIMING)
	REPORT_DB=$(RESULTS)/5_4_repaired.odb REPORT_BEFORE_DB=$(RESULTS)/5_3_fillcell.odb REPORT_SPEF=$(RESULTS)/5_4_repaired.spef \
		REPORT_CORNER=FF REPORT_LIBS="$(call liberty,BC)" REPORT_OUT=$(WIRE_RC_OUT)/round_FF.csv $(WIRE_RC_TIMING)

# activity of the RTL bench: the idle run once in full, which must pass, then
# again with a SAIF trace over its first quiet interval
POWER := $(CHECKS)/power
POWER_MODEL := $(POWER)/model/ceq_power
POWER_SOURCES := scripts/power/icg.v $(wildcard sim/*.v) $(RTL) tb/ceq_tb.sv scripts/power/window.sv

$(POWER_MODEL): $(POWER_SOURCES)
	mkdir -p $(POWER)/model
	verilator --binary --timing --trace-saif --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
		--top-module ceq_power_window -j $(NUM_CORES) --Mdir $(POWER)/model -o ceq_power $(POWER_SOURCES)

$(POWER)/activity.done: $(POWER_MODEL) $(wildcard tests/cases/idle.*)
	$(POWER_MODEL) +test=idle > $(POWER)/idle.bench.log
	$(POWER_MODEL) +test=idle +saif=$(abspath $(POWER))/idle.saif > $(POWER)/idle.window.log
	touch $@

# The full-load figure is the sign-off's workload power, read from its report
# on the same database, so the sign-off's power check must have run first.
SIGNOFF_REPORT ?= build/signoff/ceq/report.json

check-power: $(POWER)/activity.done
	$(CHECK_ENV) CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(CHECK_SPEF) CHECK_LIBS="$(call liberty,TC)" CHECK_CORNER=TT \
		CHECK_SDC=constraints/func.sdc CHECK_ACTIVITY=$(POWER) CHECK_REPORT=$(SIGNOFF_REPORT) $(OPENROAD) scripts/check_power.tcl

# Every step runs, failed or not; its log and exit status stay in
# build/checks/signoff, and runs/checks.csv is written from them; the sign-off
# run records its own figures in runs/signoff.csv (--record).
SIGNOFF_LOGS := $(CHECKS)/signoff

define signoff_step
	{ $(2); echo $$? > $(SIGNOFF_LOGS)/$(1).status; } 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log
endef

define optional_target
	if grep -q '^$(1):' Makefile; then $(MAKE) --no-print-directory $(1); else echo "no make target $(1)"; false; fi
endef

# four-state reset check in Icarus, on the RTL or with NETLIST=path on a netlist
xcheck:
	scripts/xcheck.sh $(NETLIST)

# Scan shift in Icarus through the eight chains of the hand-off netlist, or of
# NETLIST=path, against the chains traced in FINAL_DB. The netlist must be
# written from that database.
.PHONY: scan-shift
scan-shift:
	scripts/scan_shift.sh $(or $(NETLIST),$(VIEWS)/ceq.v) $(FINAL_DB)

# The steps run side by side (SIGNOFF_JOBS) once the views are written.
SIGNOFF_JOBS ?= 4
SIGNOFF_STEPS := views signoff floorplan sites clock power xcheck scan-shift
step = $(SIGNOFF_LOGS)/$(1).status

signoff: finish
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	$(MAKE) --no-print-directory -j$(SIGNOFF_JOBS) $(foreach name,$(SIGNOFF_STEPS),$(call step,$(name)))
	python3 scripts/signoff_table.py $(SIGNOFF_LOGS) build/signoff/ceq/report.json > runs/checks.csv
	if grep -qv '^0$$' $(SIGNOFF_LOGS)/*.status; then echo "make signoff: a step failed, see runs/checks.csv"; exit 1; fi

$(call step,views):
	$(call signoff_step,views,$(MAKE) --no-print-directory views)

$(call step,signoff): $(call step,views)
	$(call signoff_step,signoff,signoff run $(CONFIG) --record -D flow=$(FLOW_WORK))

$(call step,floorplan):
	$(call signoff_step,floorplan,CHECK_CHAINS=1 CHECK_DB=$(FINAL_DB) CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk $(OPENROAD) scripts/check_floorplan.tcl)

$(call step,sites):
	$(call signoff_step,sites,$(MAKE) --no-print-directory check-sites)

$(call step,clock): $(call step,views)
	$(call signoff_step,clock,$(MAKE) --no-print-directory check-clock CHECK_SPEF=$(VIEWS)/ceq.spef)

# the idle check divides by the sign-off's power on the same database
$(call step,power): $(call step,signoff)
	$(call signoff_step,power,$(MAKE) --no-print-directory check-power CHECK_SPEF=$(VIEWS)/ceq.spef)

# The netlist run goes ahead when the RTL run fails, and the step fails when either does.
$(call step,xcheck): $(call step,views)
	$(call signoff_step,xcheck,status=0; $(call optional_target,xcheck) || status=1; $(MAKE) --no-print-directory xcheck NETLIST=$(VIEWS)/ceq.v || status=1; test $$status = 0)

$(call step,scan-shift): $(call step,views)
	$(call signoff_step,scan-shift,$(call optional_target,scan-shift))

clean:
	rm -rf $(FLOW_WORK)

# any step of the underlying flow, for example make flow-do-3_3_place_gp
flow-%:
	$(ORFS) $*

# layout picture of a database: make picture PICTURE_DB=... PICTURE_PNG=runs/NAME.png
PICTURE_DB ?= $(RESULTS)/3_place.odb
PICTURE_PNG ?= runs/layout_placed.png
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(abspath $(PICTURE_DB)) PICTURE_PNG=$(abspath $(PICTURE_PNG)) \
		openroad -no_init -exit scripts/layout_picture.tcl
