FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_WORK ?= build/flow
CONFIG := signoff/ceq.toml

# DFFHQx4 has no scan twin, and the platform overwrites this list unless it
# comes from the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(DONT_USE)'

RESULTS := $(FLOW_WORK)/results/asap7/ceq/base
STAMPS := $(FLOW_WORK)/stamps
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

SYNTH_INPUTS := Makefile design.json $(RTL) flow/config.mk flow/synth.tcl constraints/func.sdc
FLOORPLAN_INPUTS := flow/setup.tcl flow/plan.tcl flow/floorplan.tcl flow/pins.tcl flow/scan.tcl flow/macros.tcl flow/pdn.tcl
PLACE_INPUTS := flow/columns.tcl flow/checks.tcl
CTS_INPUTS := flow/clock.tcl flow/post_clock.tcl
ROUTE_INPUTS :=
FINISH_INPUTS :=

.PHONY: all synth floorplan place gplace cts route finish ci check-floorplan early signoff eco clean FORCE

all: finish

# Each stage reruns only when the hash of its inputs, which includes the hash of
# the stage before it, differs from the one recorded at its last run.
define stage_hash
	@mkdir -p $(STAMPS)
	@sha256sum $(1) | sha256sum | cut -d ' ' -f 1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth.hash: FORCE
	$(call stage_hash,$(SYNTH_INPUTS))

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash FORCE
	$(call stage_hash,$(STAMPS)/synth.hash $(FLOORPLAN_INPUTS))

$(STAMPS)/place.hash: $(STAMPS)/floorplan.hash FORCE
	$(call stage_hash,$(STAMPS)/floorplan.hash $(PLACE_INPUTS))

$(STAMPS)/cts.hash: $(STAMPS)/place.hash FORCE
	$(call stage_hash,$(STAMPS)/place.hash $(CTS_INPUTS))

$(STAMPS)/route.hash: $(STAMPS)/cts.hash FORCE
	$(call stage_hash,$(STAMPS)/cts.hash $(ROUTE_INPUTS))

$(STAMPS)/finish.hash: $(STAMPS)/route.hash FORCE
	$(call stage_hash,$(STAMPS)/route.hash $(FINISH_INPUTS))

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
	$(ORFS) do-route
	touch $@

$(STAMPS)/finish.done: $(STAMPS)/finish.hash $(STAMPS)/route.done
	$(ORFS) do-finish
	touch $@

synth: $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place: $(STAMPS)/place.done
gplace: $(STAMPS)/gplace.done
cts: $(STAMPS)/cts.done
route: $(STAMPS)/route.done
finish: $(STAMPS)/finish.done

# floorplan and scan targets on the placed database
check-floorplan: place
	CHECK_DB=$(RESULTS)/3_place.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb

ci:
	signoff run $(CONFIG) --only lock,design,bench,mutants
	$(MAKE) gplace
	PLACE_IN=$(RESULTS)/3_3_place_gp.odb PLACE_OUT=$(RESULTS)/3_3_place_legal.odb \
		openroad -no_init -exit -threads $(NUM_CORES) flow/legalize.tcl
	signoff run $(CONFIG) --early $(RESULTS)/3_3_place_legal.odb
	CHECK_DB=$(RESULTS)/3_3_place_legal.odb CHECK_SYNTH_DB=$(RESULTS)/1_synth.odb CHECK_CONFIG=flow/config.mk \
		openroad -no_init -exit -threads $(NUM_CORES) scripts/check_floorplan.tcl

signoff: finish
	signoff run $(CONFIG)

# one ECO round on the final database: make eco ECO_EDITS=eco/NAME.tcl
eco: finish
	test -f "$(ECO_EDITS)"
	echo "source $(CURDIR)/flow/eco.tcl" | ECO_EDITS=$(abspath $(ECO_EDITS)) $(ORFS) command

clean:
	rm -rf $(FLOW_WORK)

# any step of the underlying flow, for example make flow-do-3_3_place_gp
flow-%:
	$(ORFS) $*
