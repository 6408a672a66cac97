# ==============================================================================
# Makefile : Nosean-TFE build, from RTL to sign-off
# ==============================================================================

NUM_BANKS ?= 16
DESIGN    := nosean_tfe
BUILD     ?= build
LEVEL_DIR := $(BUILD)/$(DESIGN)
ORFS_WORK := $(abspath $(BUILD)/orfs)
VARIANT   := banks$(NUM_BANKS)
RESULTS   := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(VARIANT)
REPORTS   := $(ORFS_WORK)/reports/asap7/$(DESIGN)/$(VARIANT)

# A gate netlist given here replaces synthesis, so that the floorplan and
# placement scripts can be run before the RTL elaborates. Its statistics
# are expected beside it as synth_stat.txt.
NETLIST ?=

# The platform overwrites DONT_USE_CELLS, so it is passed on the command line.
# DFFHQx4 has no scan twin, and yosys maps every flop to it otherwise.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       PROJECT_DIR=$(CURDIR) \
       WORK_HOME=$(ORFS_WORK) \
       FLOW_VARIANT=$(VARIANT) \
       NUM_BANKS=$(NUM_BANKS) \
       DONT_USE_CELLS="$(DONT_USE)" \
       $(if $(NETLIST),SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) \
         CACHED_REPORTS=$(abspath $(dir $(NETLIST))synth_stat.txt))

export TMPDIR ?= /tmp

.PHONY: synth floorplan place cts grt grt-probe route finish eco views checks signoff model sim test \
        elaborate counts check-floorplan check-floorplan-selftest early clean FORCE

# ------------------------------------------------------------------------------
# Flow stages
# ------------------------------------------------------------------------------

synth:
	@test -n "$(NETLIST)$(wildcard rtl/nosean_tfe.sv)" || { echo "synth: no top nosean_tfe in rtl/"; exit 1; }
	$(ORFS) synth
	mkdir -p $(LEVEL_DIR)
	cp $(RESULTS)/1_2_yosys.v $(LEVEL_DIR)/synth.v
	cp $(REPORTS)/synth_stat.txt $(LEVEL_DIR)/synth_stat.txt

floorplan: synth
	$(ORFS) floorplan
	cp $(RESULTS)/2_floorplan.odb $(LEVEL_DIR)/floorplan.odb

place: floorplan
	$(ORFS) place
	cp $(RESULTS)/3_place.odb $(LEVEL_DIR)/placed.odb
	cp $(RESULTS)/3_place.sdc $(LEVEL_DIR)/placed.sdc

# ------------------------------------------------------------------------------
# Stages after placement
# ------------------------------------------------------------------------------

# Each stage writes its database under $(LEVEL_DIR) and runs again only when
# the content of one of its inputs changes. A stage's .inputs file holds the
# checksums of its inputs with their file names (not their folders, so that
# a checkout or build folder elsewhere runs nothing again) and is rewritten
# only when they differ.
$(LEVEL_DIR)/%.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) | awk '{n = split($$2, p, "/"); print $$1, p[n]}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$*: inputs changed"; fi

$(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc &:
	$(MAKE) --no-print-directory place

# Clock tree
$(LEVEL_DIR)/cts.inputs: $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc flow/config.mk \
                         flow/cts_pre.tcl flow/cts_post.tcl flow/clock_balance.tcl flow/port_balance.tcl flow/clock_regions.tcl \
                         constraints/func.sdc constraints/flow.sdc

$(LEVEL_DIR)/cts.odb: $(LEVEL_DIR)/cts.inputs
	$(ORFS) do-cts
	cp $(RESULTS)/4_cts.odb $@
	cp $(RESULTS)/4_cts.sdc $(LEVEL_DIR)/cts.sdc

cts: $(LEVEL_DIR)/cts.odb

# Global route
$(LEVEL_DIR)/grt.inputs: $(LEVEL_DIR)/cts.odb flow/config.mk \
                         flow/grt_pre.tcl flow/grt_post.tcl flow/clock_rebalance.tcl \
                         flow/clock_regions.tcl flow/port_balance.tcl \
                         constraints/func.sdc constraints/flow.sdc

$(LEVEL_DIR)/grt.odb: $(LEVEL_DIR)/grt.inputs
	$(ORFS) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(LEVEL_DIR)/grt.sdc

# Repairs on global-route parasitics, in a session of their own on the
# global-route stage's database (flow/grt_repair.tcl), which writes the
# database that the detailed router reads. GRT_REPAIR = 0 skips the
# repairs; GRT_SETUP_MARGIN, GRT_SETUP_ROUNDS and GRT_HOLD_ITERATIONS set
# them (flow/grt_repair.tcl).
$(LEVEL_DIR)/grt_repair.inputs: $(LEVEL_DIR)/grt.odb flow/config.mk flow/grt_repair.tcl flow/scan_hold.tcl \
                                flow/legalize.tcl flow/eco_slew.tcl constraints/flow.sdc

$(LEVEL_DIR)/grt_repair.odb: $(LEVEL_DIR)/grt_repair.inputs
	cp $(LEVEL_DIR)/grt.odb $(RESULTS)/5_1_grt_balanced.odb
	cp $(LEVEL_DIR)/grt.sdc $(RESULTS)/5_1_grt.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/grt_repair.tcl) RUN_LOG_NAME_STEM=5_1_grt_repair
	cp $(RESULTS)/5_1_grt.odb $@
	cp $(RESULTS)/5_1_grt.sdc $(LEVEL_DIR)/grt_repair.sdc

grt: $(LEVEL_DIR)/grt_repair.odb

# Global route of the clock-stage database with overflow allowed, which
# writes only the congestion report and its map (no database)
PROBE_DIR := $(LEVEL_DIR)/grt_probe

grt-probe: $(LEVEL_DIR)/cts.odb
	mkdir -p $(PROBE_DIR)
	PROBE_DB=$(abspath $(LEVEL_DIR)/cts.odb) PROBE_DIR=$(abspath $(PROBE_DIR)) \
	    openroad -exit -no_splash -threads $(or $(NUM_CORES),4) flow/grt_probe.tcl \
	    > $(PROBE_DIR)/grt_probe.log 2>&1 || { tail -20 $(PROBE_DIR)/grt_probe.log; exit 1; }
	grep -A12 "Final congestion report" $(PROBE_DIR)/grt_probe.log
	test -s $(PROBE_DIR)/congestion.rpt
	python3 scripts/congestion_map.py $(PROBE_DIR)/congestion.rpt $(PROBE_DIR)/congestion.png \
	    $$(cat $(PROBE_DIR)/die_um.txt)

# Detailed route and fill cells
$(LEVEL_DIR)/route.inputs: $(LEVEL_DIR)/grt_repair.odb flow/config.mk flow/pre_route.tcl flow/channel_straps.tcl flow/pdn_clear.tcl

# Detailed routing has the machine to itself and runs at a pinned 12 threads,
# so that a rerun repeats it exactly.
ROUTE_CORES := 12

# The router stops after ten iterations. In run R039 it reached 245
# violations at iteration 10 and 234 at 16, all at the banks' pin edges and
# the north ports, while its iterations grew from 1 to 9 minutes; after 16
# the count rose again (528) and stayed above 300 to iteration 20. The
# remaining violations are left to the layout checks and the next floorplan.
ROUTE_END_ITERATION := 10

# Before detailed routing the bank-row channels get their second strap pair
# (flow/channel_straps.tcl, run R046) and the M5 straps are cut clear of the
# macros' pin edges and the M5 ports (flow/pdn_clear.tcl, run R039). The
# floorplan does both, so on a database from a later floorplan this finds
# nothing to do. It is set here rather than in flow/config.mk, whose
# content is an input of the clock and global-route stages.
$(LEVEL_DIR)/route.odb: $(LEVEL_DIR)/route.inputs
	$(ORFS) NUM_CORES=$(ROUTE_CORES) DETAILED_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
	    PRE_DETAIL_ROUTE_TCL=$(CURDIR)/flow/pre_route.tcl do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $@
	cp $(RESULTS)/5_route.sdc $(LEVEL_DIR)/route.sdc

route: $(LEVEL_DIR)/route.odb

# Metal fill, final report and GDS
FINAL_DIR := $(LEVEL_DIR)/final

$(LEVEL_DIR)/finish.inputs: $(LEVEL_DIR)/route.odb flow/config.mk flow/final_pre.tcl \
                            flow/final_post.tcl flow/layer_rc.tcl

$(FINAL_DIR)/$(DESIGN).odb: $(LEVEL_DIR)/finish.inputs
	$(ORFS) do-finish do-gds
	mkdir -p $(FINAL_DIR)
	cp $(RESULTS)/6_final.gds $(FINAL_DIR)/$(DESIGN).gds
	cp $(RESULTS)/6_final.sdc $(FINAL_DIR)/$(DESIGN).sdc
	cp $(RESULTS)/1_2_yosys.v $(LEVEL_DIR)/synth.v
	cp $(RESULTS)/6_final.odb $@

finish: $(FINAL_DIR)/$(DESIGN).odb

# ECO on the routed database, in a flow variant of its own. ECO_FROM = eco
# runs a second round, eco2, on the first round's database, with stage files,
# variant and output folder of its own.
ECO_FROM ?= route
ifeq ($(ECO_FROM),eco)
ECO_NAME    := eco2
ECO_SRC_ODB := $(LEVEL_DIR)/eco/$(DESIGN).odb
ECO_SRC_SDC := $(LEVEL_DIR)/eco/$(DESIGN).sdc
else
ECO_NAME    := eco
ECO_SRC_ODB := $(LEVEL_DIR)/route.odb
ECO_SRC_SDC := $(LEVEL_DIR)/route.sdc
endif
ECO_VARIANT := $(VARIANT)_$(ECO_NAME)
ECO_RESULTS := $(ORFS_WORK)/results/asap7/$(DESIGN)/$(ECO_VARIANT)
ECO_DIR     := $(LEVEL_DIR)/$(ECO_NAME)

# ECO_REPAIR names the repairs of the ECO, which run in this order: ports (a
# buffer at each port that meets logic directly), design (repair_design),
# slew (a stronger driver on each net still over the slew limit, then
# repeaters every ECO_SLEW_STEP_UM, 45 by default, along long nets), clock
# (clock-pin slew), setup, skew (clock delay at registers still short of
# setup) and hold; none writes the routed database again, filled, with no
# edit. ECO_REPAIR_ARGS bounds the setup repair (for example -max_passes 5).
# ECO_GRID_FIX = 0 leaves out the grid fixes (flow/channel_straps.tcl,
# flow/pdn_clear.tcl and flow/edge_links.tcl).
# ECO_ROUTE is all (every signal net routed again from its guides) or
# touched (only the nets that the edits touched). ECO_GRID_REBUILD = 1 builds
# the grid again from flow/pdn.tcl and flow/pdn_edits.tcl and routes every
# net globally again (flow/eco_repair.tcl). All are kept in
# eco.settings, so a change of any runs the stage again.
ECO_REPAIR      ?= ports design slew clock setup skew hold
ECO_REPAIR_ARGS ?=
ECO_GRID_FIX    ?= 1
ECO_ROUTE       ?= all
ECO_GRID_REBUILD ?= 0
export ECO_REPAIR ECO_REPAIR_ARGS ECO_GRID_FIX ECO_ROUTE ECO_GRID_REBUILD

$(LEVEL_DIR)/$(ECO_NAME).settings: FORCE
	@mkdir -p $(@D)
	@printf 'ECO_REPAIR=%s\nECO_REPAIR_ARGS=%s\nECO_GRID_FIX=%s\nECO_ROUTE=%s\nECO_GRID_REBUILD=%s\n' "$(ECO_REPAIR)" "$(ECO_REPAIR_ARGS)" "$(ECO_GRID_FIX)" "$(ECO_ROUTE)" "$(ECO_GRID_REBUILD)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco: settings changed"; fi

# The ECO runs in two sessions with a database between them: the repair
# (flow/eco_repair.tcl: extraction, edits, legalization, global routing of
# the touched nets) and the routing (flow/eco.tcl). The router then has the
# machine's memory to itself (run R040's single-session ECO was killed by
# memory in its router with the parasitics loaded).
$(LEVEL_DIR)/$(ECO_NAME)_repair.inputs: $(ECO_SRC_ODB) flow/config.mk flow/eco_repair.tcl flow/eco_extract.tcl \
                                flow/eco_ports.tcl flow/eco_slew.tcl flow/eco_clock_slew.tcl \
                                flow/eco_skew.tcl flow/scan_hold.tcl flow/pdn.tcl flow/pdn_edits.tcl flow/channel_straps.tcl flow/pdn_clear.tcl flow/edge_links.tcl flow/legalize.tcl \
                                $(wildcard eco/*) $(LEVEL_DIR)/$(ECO_NAME).settings

# The extraction is kept beside the routed database's copy with that
# database's checksum, and made again when the checksum differs.
$(LEVEL_DIR)/$(ECO_NAME)_repair.odb: $(LEVEL_DIR)/$(ECO_NAME)_repair.inputs
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_SRC_ODB) $(ECO_RESULTS)/5_route.odb
	cp $(ECO_SRC_SDC) $(ECO_RESULTS)/5_route.sdc
	cp $(RESULTS)/1_2_yosys.v $(ECO_RESULTS)/
	cd $(ECO_RESULTS) && if ! sha256sum -c --status 6_0_eco.spef.route 2>/dev/null; then \
	    rm -f 6_0_eco.spef; sha256sum 5_route.odb > 6_0_eco.spef.route; fi
	test -s $(ECO_RESULTS)/6_0_eco.spef || $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 \
	    run RUN_SCRIPT=$(abspath flow/eco_extract.tcl) RUN_LOG_NAME_STEM=6_0_eco_extract
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 \
	    run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=6_0_eco_repair
	cp $(ECO_RESULTS)/6_0_repair.odb $@

$(LEVEL_DIR)/$(ECO_NAME).inputs: $(LEVEL_DIR)/$(ECO_NAME)_repair.odb flow/config.mk flow/eco.tcl \
                         flow/final_pre.tcl flow/final_post.tcl $(LEVEL_DIR)/$(ECO_NAME).settings

# The ECO's router runs at the route stage's pinned thread count, and the
# report and GDS steps at 8. The stock report's own drop analysis is left
# out: its connectivity check (PSM-0069) stops the report on R038's
# floorplan already, listing the M1 and M2 rails and the state macros'
# supply pins as unconnected from the M9 pins, and the sign-off run judges
# the grid, the drop and the supply connections of the layout (run R039).
$(ECO_DIR)/$(DESIGN).odb: $(LEVEL_DIR)/$(ECO_NAME).inputs
	mkdir -p $(ECO_RESULTS) $(ECO_DIR)
	cp $(LEVEL_DIR)/$(ECO_NAME)_repair.odb $(ECO_RESULTS)/6_0_repair.odb
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=$(ROUTE_CORES) ECO_ROUTE_END_ITERATION=$(ROUTE_END_ITERATION) \
	    run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_0_eco
	cp $(ECO_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
	    do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.gds $(ECO_DIR)/$(DESIGN).gds
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_DIR)/$(DESIGN).sdc
	cp $(ECO_RESULTS)/6_final.odb $@

eco: $(ECO_DIR)/$(DESIGN).odb

# Hand-off views of the ECO's database, which is the signed-off one. Each
# mode and corner has two sessions of its own: the first reads the sign-off
# constraints and writes the hand-off SDC with the port budgets as numbers,
# and the second writes the timing model from that SDC. The func session
# of a corner extracts the SPEF that the others read. The SDC files are then
# read by plain OpenSTA (check-views-sdc in scripts/checks.mk).
VIEWS_DIR    := $(LEVEL_DIR)/views
VIEW_MODES   := func shift
VIEW_CORNERS := slow fast

$(LEVEL_DIR)/views.inputs: $(ECO_DIR)/$(DESIGN).odb flow/config.mk flow/views.tcl \
                           flow/pin_order.tcl constraints/func.sdc constraints/shift.sdc

$(VIEWS_DIR)/$(DESIGN).lef: $(LEVEL_DIR)/views.inputs
	mkdir -p $(VIEWS_DIR)
	for corner in $(VIEW_CORNERS); do \
	    for step in constraints model; do \
	        for mode in $(VIEW_MODES); do \
	            $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/views.tcl) \
	                RUN_LOG_NAME_STEM=7_views_$${mode}_$${corner}_$$step \
	                VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_STEP=$$step \
	                VIEWS_DIR=$(abspath $(VIEWS_DIR)) || exit 1; \
	        done; \
	    done; \
	done
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/pin_order.tcl) \
	    RUN_LOG_NAME_STEM=7_pin_order VIEWS_DIR=$(abspath $(VIEWS_DIR))
	cp $(ECO_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).gds
	$(MAKE) --no-print-directory check-views-sdc || { rm -f $@; exit 1; }
	test -s $@

views: $(VIEWS_DIR)/$(DESIGN).lef

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The project's own checks of the targets that the sign-off command does not
# measure are in scripts/checks.mk, included at the end.

# SIGNOFF_ARGS adds options of the command, for example --record.
SIGNOFF_ARGS ?=

signoff: eco views
	signoff run signoff/$(DESIGN).toml --out $(BUILD)/signoff/full $(SIGNOFF_ARGS)
	$(MAKE) --no-print-directory checks

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

counts:
	SYNTH_NETLIST=$(LEVEL_DIR)/synth.v FLOW_HOME=$(FLOW_HOME) \
	    openroad -exit -no_splash -threads 4 scripts/count_cells.tcl

CHECK_DB ?= $(LEVEL_DIR)/placed.odb

check-floorplan:
	CHECK_DB=$(CHECK_DB) SYNTH_STAT=$(LEVEL_DIR)/synth_stat.txt \
	    openroad -exit -no_splash -threads 4 scripts/check_floorplan.tcl

# The check must fail on a floorplan with one bank turned.
check-floorplan-selftest:
	GOOD_DB=$(LEVEL_DIR)/floorplan.odb BAD_DB=$(LEVEL_DIR)/bad_floorplan.odb \
	    openroad -exit -no_splash tests/cases/make_bad_floorplan.tcl
	@if $(MAKE) --no-print-directory check-floorplan CHECK_DB=$(LEVEL_DIR)/bad_floorplan.odb; then \
	    echo "check-floorplan-selftest: the turned bank passed"; exit 1; \
	else \
	    echo "check-floorplan-selftest: the turned bank was caught"; \
	fi

early:
	signoff run signoff/$(DESIGN).toml --early $(LEVEL_DIR)/placed.odb

# ------------------------------------------------------------------------------
# Models and testbench
# ------------------------------------------------------------------------------

model:
	model/run_models.sh

sim:
	tb/run.sh

elaborate:
	scripts/elaborate.sh

test: elaborate sim

clean:
	rm -rf $(ORFS_WORK) $(LEVEL_DIR)

include scripts/checks.mk
include scripts/ci.mk
