# ==============================================================================
# Makefile : Nosean-TFE build, from RTL to placement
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

.PHONY: synth floorplan place cts route finish views signoff model sim test elaborate \
        counts check-floorplan check-floorplan-selftest early clean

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

cts route finish views signoff:
	@echo "$@: this stage is not in the flow yet; the flow ends at placement"
	@exit 1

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
