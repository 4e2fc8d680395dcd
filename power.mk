# Power breakdown of the sign-off's workload

POWER_LIBS = $(call corner_libs,TT)
POWER_LIMITS := signoff/almach_dpd.limits.toml
POWER_CASES := tests/cases/power_table
POWER_SELFTEST := $(BUILD)/selftest/power

# One revision of one run: make power-breakdown RUN=r21 REVISION=eco SIGNOFF=folder
REVISION ?= base
SIGNOFF ?= $(BUILD)/signoff/$(if $(filter base,$(REVISION)),almach_dpd,almach_dpd_$(REVISION))
RUN ?=

# The derivative's levels: make power-breakdown-dpd8 RUN=r45 SIGNOFF_ROOT=folder
# The tile's cells are all one lane; the top's units are those of almach_dpd under u_dpd., with the tiles as
# hardened blocks, each counted with its own run's power.
POWER_WRAPPER ?=
POWER_UNIT ?=
POWER_BLOCKS ?=
POWER_BLOCK_REPORT ?=
SIGNOFF_ROOT ?= $(BUILD)/signoff

# Breakdowns in the order of the table's columns, each with its release
# The first tables compare release 1.0 with 1.1, before and after the SRAM clock gates, and the second give the three
# revisions of release 2.2 (release 1.2's were runs/power/r28_*.csv).
POWER_CSVS ?= 1.0:runs/power/r21_base.csv 1.0:runs/power/r21_eco.csv 1.1:runs/power/r24_base.csv 1.1:runs/power/r24_eco.csv
POWER_CSVS_RELEASE ?= 2.2:runs/power/r58_base.csv 2.2:runs/power/r58_eco.csv 2.2:runs/power/r60_metal.csv

.PHONY: power-breakdown power-breakdown-dpd8 power-table power-table-selftest

power-breakdown-dpd8:
	@$(MAKE) --no-print-directory power-breakdown RUN=$(RUN) REVISION=dpd8_tile SIGNOFF=$(SIGNOFF_ROOT)/almach_dpd8_lane \
	    POWER_LIMITS=signoff/almach_dpd8_lane.limits.toml POWER_UNIT=lane
	@$(MAKE) --no-print-directory power-breakdown RUN=$(RUN) REVISION=dpd8_top SIGNOFF=$(SIGNOFF_ROOT)/almach_dpd8 \
	    POWER_LIMITS=signoff/almach_dpd8.limits.toml POWER_WRAPPER=u_dpd. POWER_BLOCKS=dpd_lane_tile \
	    POWER_BLOCK_REPORT=$(SIGNOFF_ROOT)/almach_dpd8_lane/report.json

power-breakdown:
	@test -n "$(RUN)" || { echo "power-breakdown: FAIL, name the run, as in make power-breakdown RUN=r21"; exit 1; }
	@mkdir -p runs/power
	@python3 scripts/power_breakdown.py --signoff $(SIGNOFF) --libs "$(POWER_LIBS)" --limits $(POWER_LIMITS) \
	    --revision $(REVISION) --run $(RUN) --output runs/power/$(RUN)_$(REVISION).csv \
	    $(if $(POWER_WRAPPER),--wrapper $(POWER_WRAPPER)) $(if $(POWER_UNIT),--unit $(POWER_UNIT)) \
	    $(if $(POWER_BLOCKS),--blocks "$(POWER_BLOCKS)") $(if $(POWER_BLOCK_REPORT),--block-report $(POWER_BLOCK_REPORT))

power-table:
	@python3 scripts/power_table.py $(addprefix --input ,$(POWER_CSVS)) --output doc/power_table.rst
	@python3 scripts/power_table.py $(addprefix --input ,$(POWER_CSVS_RELEASE)) --output doc/power_table_release.rst

# Expect the small sign-off folder's breakdown and table, and a failure on each bad case
# A bad folder is the small one with the files of its case laid over it, or with its activity removed.
POWER_SMALL_LIBS = $(foreach group,INVBUF SEQ SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_TT_nldm_2*.lib*))
POWER_BAD_FOLDERS := unread_line no_clock_energy wrong_total no_activity
POWER_BAD_TABLES := unread_line.csv no_gating.csv
power_small = python3 scripts/power_breakdown.py --signoff $(1) --libs "$(POWER_SMALL_LIBS)" \
    --limits $(POWER_CASES)/limits.toml --revision base --run small --output $(2)

power-table-selftest:
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)
	@$(RUN_CHECK) power-breakdown $(POWER_SELFTEST)/small.log \
	    $(call power_small,$(POWER_CASES)/small,$(POWER_SELFTEST)/small.csv)
	@tail -n +2 $(POWER_SELFTEST)/small.csv | diff - $(POWER_CASES)/small.csv \
	    && echo "$@: PASS, the small folder gives its expected breakdown" \
	    || { echo "$@: FAIL, the small folder's breakdown differs from $(POWER_CASES)/small.csv"; exit 1; }
	@$(RUN_CHECK) power-table $(POWER_SELFTEST)/table.log python3 scripts/power_table.py \
	    --input 1.0:$(POWER_SELFTEST)/small.csv --output $(POWER_SELFTEST)/small.rst
	@tail -n +2 $(POWER_SELFTEST)/small.rst | diff - $(POWER_CASES)/small.rst \
	    && echo "$@: PASS, the small breakdown gives its expected tables" \
	    || { echo "$@: FAIL, the small breakdown's tables differ from $(POWER_CASES)/small.rst"; exit 1; }
	@for case in $(POWER_BAD_FOLDERS); do \
	    cp -r $(POWER_CASES)/small $(POWER_SELFTEST)/$$case; \
	    if [ -d $(POWER_CASES)/$$case ]; then cp -r $(POWER_CASES)/$$case/. $(POWER_SELFTEST)/$$case; fi; \
	done
	@rm $(POWER_SELFTEST)/no_activity/activity/activity.tcl
	@for case in $(POWER_BAD_FOLDERS); do \
	    $(RUN_CHECK) --expect-fail power-breakdown $(POWER_SELFTEST)/$$case.log \
	        $(call power_small,$(POWER_SELFTEST)/$$case,$(POWER_SELFTEST)/bad.csv) || exit 1; \
	done
	@for table in $(POWER_BAD_TABLES); do \
	    $(RUN_CHECK) --expect-fail power-table $(POWER_SELFTEST)/$$table.log python3 scripts/power_table.py \
	        --input 1.0:$(POWER_CASES)/$$table --output $(POWER_SELFTEST)/bad.rst || exit 1; \
	done
