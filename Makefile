# ============================================================================
# Makefile             Build, check and sign off msp
# ============================================================================

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -eu -o pipefail -c

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 8
DESIGN_CONFIG ?= $(CURDIR)/flow/config.mk
BUILD         ?= $(CURDIR)/build/orfs

RESULTS := $(BUILD)/results/asap7/msp/base
LOGS    := $(BUILD)/logs/asap7/msp/base
REPORTS := $(BUILD)/reports/asap7/msp/base
OBJECTS := $(BUILD)/objects/asap7/msp/base
STAMPS  := $(BUILD)/stamps

# The late change builds beside the base revision, in a folder of its own.
ECO_DIR    := build/eco
ECO_BUILD  ?= $(CURDIR)/$(ECO_DIR)
ECO_STAMPS := $(ECO_BUILD)/stamps
VIEWS   := $(BUILD)/views

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(DESIGN_CONFIG) NUM_CORES=$(NUM_CORES) WORK_HOME=$(BUILD) \
       RESULTS_DIR=$(RESULTS) LOG_DIR=$(LOGS) REPORTS_DIR=$(REPORTS) OBJECTS_DIR=$(OBJECTS)

SIGNOFF = signoff run signoff/msp.toml -j $(NUM_CORES)

.PHONY: all synth floorplan place cts route repair fix final views ci ci-sources ci-flow ci-eco signoff model \
        check-floorplan check-floorplan-case scan-shift scan-shift-case \
        reset-xcheck reset-xcheck-case measure measure-cases utilization \
        utilization-final vt-share idle-power idle-power-case pictures clean FORCE
.DELETE_ON_ERROR:

all: final eco views

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------

# A stage reruns when the content of its inputs or of the stage before it
# changes. File dates play no part.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

INPUTS_synth     ?= design.json $(RTL_FILES) constraints/msp_func.sdc \
                    flow/config.mk flow/synth.mk $(wildcard flow/synth/*.tcl)
INPUTS_floorplan ?= flow/floorplan.py flow/floorplan.tcl flow/pdn.tcl flow/supply.tcl \
                    flow/rc.tcl flow/scan/swap.tcl
INPUTS_place     ?= flow/place.tcl flow/place_repair.tcl flow/channel_clear.tcl flow/supply.tcl flow/scan/stitch.tcl
INPUTS_cts       ?= flow/cts_pre.tcl flow/cts.tcl flow/cts_ports.tcl flow/clock_split.tcl flow/hold_cells.tcl
INPUTS_route     ?= flow/hold_cells.tcl flow/grt_ports.tcl flow/cts_ports.tcl flow/eco.tcl flow/route_ports.tcl
INPUTS_repair    ?= flow/hold_cells.tcl flow/route_rcx.tcl flow/clock_split.tcl flow/clock_reach.tcl flow/route_clock.tcl flow/route_eco.tcl flow/eco.tcl flow/route_ports.tcl flow/cts_ports.tcl
INPUTS_fix       ?= flow/route_rcx_fix.tcl flow/route_fix.tcl flow/route_swap.tcl
INPUTS_final     ?=

$(STAMPS)/floorplan.hash: $(STAMPS)/synth.hash
$(STAMPS)/place.hash:     $(STAMPS)/floorplan.hash
$(STAMPS)/cts.hash:       $(STAMPS)/place.hash
$(STAMPS)/route.hash:     $(STAMPS)/cts.hash
$(STAMPS)/repair.hash:    $(STAMPS)/route.hash
$(STAMPS)/fix.hash:       $(STAMPS)/repair.hash
$(STAMPS)/final.hash:     $(STAMPS)/fix.hash

$(STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_$*) /dev/null; cat $(filter %.hash,$^) /dev/null; \
	   $(if $(SETTINGS_$*),echo '$(SETTINGS_$*)';) } \
	  | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

# ----------------------------------------------------------------------------
# Flow stages
# ----------------------------------------------------------------------------

synth:     $(STAMPS)/synth.done
floorplan: $(STAMPS)/floorplan.done
place:     $(STAMPS)/place.done
cts:       $(STAMPS)/cts.done
route:     $(STAMPS)/route.done
repair:    $(STAMPS)/repair.done
fix:       $(STAMPS)/fix.done
final:     $(STAMPS)/final.done

$(STAMPS)/synth.done: $(STAMPS)/synth.hash
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	touch $@

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.hash $(STAMPS)/synth.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/floorplan.py RUN_LOG_NAME_STEM=2_0_floorplan
	$(ORFS) do-floorplan
	touch $@

$(STAMPS)/place.done: $(STAMPS)/place.hash $(STAMPS)/floorplan.done
	$(ORFS) do-place
	touch $@

$(STAMPS)/cts.done: $(STAMPS)/cts.hash $(STAMPS)/place.done
	$(ORFS) do-cts
	touch $@

# The detailed router's own result is kept as 5_2_route_drt.odb, so that the
# repair on the routed database, a stage of its own, can be run again from
# it when only the repair's scripts change.
$(STAMPS)/route.done: $(STAMPS)/route.hash $(STAMPS)/cts.done
	$(ORFS) do-5_1_grt do-5_2_route
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_drt.odb
	touch $@

# The repair on the routed database (flow/route_eco.tcl) runs in a session of
# its own, from the router's result and its extraction (flow/route_rcx.tcl,
# in another session, since the extraction rewrites the wires it reads), and
# its result is kept as 5_2_route_repaired.odb. MSP_ROUTE_ECO = 0 passes the
# router's result on as it is.
MSP_ROUTE_ECO ?= 1

$(STAMPS)/repair.done: $(STAMPS)/repair.hash $(STAMPS)/route.done
	cp $(RESULTS)/5_2_route_drt.odb $(RESULTS)/5_2_route.odb
	if [ "$(MSP_ROUTE_ECO)" = 1 ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_rcx.tcl RUN_LOG_NAME_STEM=5_2_route_rcx && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_clock.tcl RUN_LOG_NAME_STEM=5_2_route_clock && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco; \
	else :; fi
	cp $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_repaired.odb
	touch $@

# The last repair (flow/route_fix.tcl) buffers the nets still over the slew
# or capacitance limit on the extraction of the repaired database
# (flow/route_rcx_fix.tcl), repairs setup and hold there, and routes again
# only the changed nets and the nets whose wires run over a new or moved
# cell. flow/route_swap.tcl then swaps the cells of the paths still under 5
# ps of setup to SLVT, timed on the extraction of that route, with no wire
# changed; the fill step follows. MSP_ROUTE_FIX = 0 sends the repaired database
# to fill as it is. The setting is part of the stage's stamp.
MSP_ROUTE_FIX ?= 1
SETTINGS_fix  := MSP_ROUTE_FIX=$(MSP_ROUTE_FIX)

$(STAMPS)/fix.done: $(STAMPS)/fix.hash $(STAMPS)/repair.done
	cp $(RESULTS)/5_2_route_repaired.odb $(RESULTS)/5_2_route.odb
	if [ "$(MSP_ROUTE_FIX)" = 1 ]; then \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_rcx_fix.tcl RUN_LOG_NAME_STEM=5_2_route_rcx_fix && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_fix.tcl RUN_LOG_NAME_STEM=5_2_route_fix && \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/route_swap.tcl RUN_LOG_NAME_STEM=5_2_route_swap; \
	else :; fi
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

$(STAMPS)/final.done: $(STAMPS)/final.hash $(STAMPS)/fix.done
	$(ORFS) do-finish do-gds
	touch $@

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of each revision are written from its routed database and GDS as
# they stand. The hand-off starts no stage of the flow, so that a stale stamp
# can't start a routing run, and make final must come first for the base
# revision. The late change's layout is the one that signoff/msp_eco.toml
# names, and its hand-off fails until that exists.
HANDOFF         ?= $(CURDIR)/build/handoff
HANDOFF_SIGNOFF ?= $(CURDIR)/build/signoff
HANDOFF_KIT     := $(FLOW_HOME)/platforms/asap7
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
REVISIONS       := msp msp_eco

signoff_file = $(abspath $(shell python3 -c 'import sys, tomllib; \
               print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(1) $(2)))

HANDOFF_ODB_msp     ?= $(RESULTS)/6_final.odb
HANDOFF_GDS_msp     ?= $(RESULTS)/6_final.gds
HANDOFF_ODB_msp_eco ?= $(call signoff_file,signoff/msp_eco.toml,odb)
HANDOFF_GDS_msp_eco ?= $(call signoff_file,signoff/msp_eco.toml,gds)

# The flow's libraries at each corner: cells of the three threshold flavours, and
# the SRAMs' typical views at every corner. The sequential cells are read
# from copies made below.
HANDOFF_MACRO_LIBS := $(HANDOFF_KIT)/lib/NLDM/fakeram_256x128.lib $(HANDOFF_KIT)/lib/NLDM/fakeram_256x64.lib
HANDOFF_SEQ_LIBS   := $(foreach corner,$(HANDOFF_CORNERS),$(foreach vt,LVT RVT SLVT, \
                        $(HANDOFF)/libs/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))
handoff_libs        = $(foreach vt,LVT RVT SLVT, \
                        $(foreach name,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
                                       OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120, \
                          $(HANDOFF_KIT)/lib/NLDM/asap7sc7p5t_$(name).lib.gz) \
                        $(HANDOFF)/libs/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
                      $(HANDOFF_MACRO_LIBS)
HANDOFF_LIBS_SS    := $(call handoff_libs,SS)
HANDOFF_LIBS_TT    := $(call handoff_libs,TT)
HANDOFF_LIBS_FF    := $(call handoff_libs,FF)

HANDOFF_OPENROAD = PLATFORM_DIR=$(HANDOFF_KIT) openroad -no_splash -no_init -threads $(NUM_CORES) -exit
HANDOFF_STA      = PLATFORM_DIR=$(HANDOFF_KIT) sta -no_splash -no_init -threads $(NUM_CORES) -exit

HANDOFF_VIEWS = msp.gds msp.lef msp.v $(HANDOFF_CORNERS:%=msp_%.spef) $(HANDOFF_CORNERS:%=msp_%.lib) \
                $(HANDOFF_MODES:%=msp_%.sdc) msp_pins.csv README.md timing/summary.txt \
                $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=timing/$(mode)_%.rpt))
HANDOFF_FILES = $(HANDOFF_VIEWS) sram_power.txt

.PHONY: handoff $(REVISIONS:%=handoff-%) $(REVISIONS:%=handoff-views-%) $(REVISIONS:%=handoff-inputs-%) \
        $(REVISIONS:%=handoff-layout-%)

# The base revision goes first, so that the late change's missing layout
# can't stop it in a parallel run.
handoff:
	$(MAKE) --no-print-directory handoff-msp
	$(MAKE) --no-print-directory handoff-msp_eco

# The views of both revisions, as part of all. The SRAM figures and the
# checksums need the sign-off runs, so make handoff comes after make signoff.
views: $(STAMPS)/final.done $(ECO_STAMPS)/layout.done
	$(MAKE) --no-print-directory handoff-views-msp
	$(MAKE) --no-print-directory handoff-views-msp_eco

# OpenSTA passes no rising edge through a clock gate whose scan enable is
# held at 1, which left every gated register untimed in the shift mode. So
# the condition is taken off the gated clock's arc in a copy of each
# sequential library, and the copy must differ from the kit's.
$(HANDOFF)/libs/%.lib: $(HANDOFF_KIT)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	sed '/timing_type : combinational_fall;/{n;/^ *when : "(ENA) + (!ENA \* SE)";$$/d;}' $< > $@
	test $$(wc -l < $@) -lt $$(wc -l < $<) || { echo "FAIL no clock gate arc changed in $@" >&2; rm $@; exit 1; }

# A missing layout or sign-off run stops its revision here, by name. An
# empty name is a key missing from the configuration's [files].
HANDOFF_MISSING = status=0; for file in $(2); do \
                    test -f "$$file" || { echo "$(1): FAIL $${file:-a file of [files]} is missing" >&2; status=1; }; \
                  done; exit $$status

$(sort $(foreach revision,$(REVISIONS),$(HANDOFF_ODB_$(revision)) $(HANDOFF_GDS_$(revision)) \
        $(HANDOFF_SIGNOFF)/$(revision)/report.json)):
	@echo "FAIL $@ is missing" >&2
	@exit 1

# One revision: $(1) its name, $(2) its routed database, $(3) its GDS
define HANDOFF_REVISION
handoff-$(1): handoff-inputs-$(1) $(HANDOFF)/$(1)/SHA256SUMS

handoff-views-$(1): handoff-layout-$(1) $(HANDOFF_VIEWS:%=$(HANDOFF)/$(1)/%)

handoff-inputs-$(1):
	@$$(call HANDOFF_MISSING,handoff-$(1),"$(2)" "$(3)" "$(HANDOFF_SIGNOFF)/$(1)/report.json")

handoff-layout-$(1):
	@$$(call HANDOFF_MISSING,handoff-views-$(1),"$(2)" "$(3)")

$(HANDOFF)/$(1)/msp.gds: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/msp.lef $(HANDOFF)/$(1)/msp.v $(HANDOFF)/$(1)/msp_SS.spef &: $(2) $(HANDOFF_SEQ_LIBS) \
                                                                          flow/handoff/views.tcl flow/rc.tcl
	@mkdir -p $$(@D) $(HANDOFF)/logs/$(1)
	HANDOFF_ODB=$(2) HANDOFF_LIBS="$(HANDOFF_LIBS_TT)" HANDOFF_RC=$(CURDIR)/flow/rc.tcl \
	  HANDOFF_RCX_RULES=$(HANDOFF_KIT)/rcx_patterns.rules HANDOFF_LEF=$(HANDOFF)/$(1)/msp.lef \
	  HANDOFF_NETLIST=$(HANDOFF)/$(1)/msp.v HANDOFF_SPEF=$(HANDOFF)/$(1)/msp_SS.spef \
	  $(HANDOFF_OPENROAD) flow/handoff/views.tcl > $(HANDOFF)/logs/$(1)/views.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)/views.log; exit 1; }

# The kit has one set of extraction rules, so every corner takes the same SPEF.
$(HANDOFF)/$(1)/msp_TT.spef $(HANDOFF)/$(1)/msp_FF.spef: $(HANDOFF)/$(1)/msp_SS.spef
	cp $$< $$@

$(HANDOFF)/$(1)/msp_%.sdc: $(2) $(HANDOFF)/$(1)/msp_SS.spef $(HANDOFF_SEQ_LIBS) constraints/msp_%.sdc flow/handoff/sdc.tcl
	HANDOFF_ODB=$(2) HANDOFF_SLOW_LIBS="$(HANDOFF_LIBS_SS)" HANDOFF_FAST_LIBS="$(HANDOFF_LIBS_FF)" \
	  HANDOFF_SPEF=$(HANDOFF)/$(1)/msp_SS.spef HANDOFF_MODE_SDC=$(CURDIR)/constraints/msp_$$*.sdc \
	  HANDOFF_SDC=$$@ $(HANDOFF_OPENROAD) flow/handoff/sdc.tcl > $(HANDOFF)/logs/$(1)/sdc_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)/sdc_$$*.log; exit 1; }

$(HANDOFF)/$(1)/msp_%.lib: $(2) $(HANDOFF)/$(1)/msp_%.spef $(HANDOFF)/$(1)/msp_func.sdc $(HANDOFF_SEQ_LIBS) \
                            flow/handoff/liberty.tcl
	HANDOFF_ODB=$(2) HANDOFF_LIBS="$$(HANDOFF_LIBS_$$*)" HANDOFF_SPEF=$(HANDOFF)/$(1)/msp_$$*.spef \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/msp_func.sdc HANDOFF_UNDRIVEN_SDC=$(HANDOFF)/logs/$(1)/msp_func_undriven_$$*.sdc \
	  HANDOFF_LIBRARY=msp_top_$$* HANDOFF_LIB=$$@ \
	  $(HANDOFF_OPENROAD) flow/handoff/liberty.tcl > $(HANDOFF)/logs/$(1)/liberty_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)/liberty_$$*.log; exit 1; }

# The stem is MODE_CORNER.
$(HANDOFF)/$(1)/timing/%.rpt: REPORT_MODE   = $$(word 1,$$(subst _, ,$$*))
$(HANDOFF)/$(1)/timing/%.rpt: REPORT_CORNER = $$(word 2,$$(subst _, ,$$*))
$(HANDOFF)/$(1)/timing/%.rpt: $(HANDOFF)/$(1)/msp.v $(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/msp_%.spef) \
                              $(HANDOFF_MODES:%=$(HANDOFF)/$(1)/msp_%.sdc) $(HANDOFF_SEQ_LIBS) flow/handoff/timing.tcl
	@mkdir -p $$(@D)
	HANDOFF_MODE=$$(REPORT_MODE) HANDOFF_CORNER=$$(REPORT_CORNER) HANDOFF_LIBS="$$(HANDOFF_LIBS_$$(REPORT_CORNER))" \
	  HANDOFF_TOP=msp_top HANDOFF_NETLIST=$(HANDOFF)/$(1)/msp.v HANDOFF_SPEF=$(HANDOFF)/$(1)/msp_$$(REPORT_CORNER).spef \
	  HANDOFF_SDC=$(HANDOFF)/$(1)/msp_$$(REPORT_MODE).sdc HANDOFF_REPORT=$$@ HANDOFF_SUMMARY=$(HANDOFF)/logs/$(1)/$$*.summary \
	  $(HANDOFF_STA) flow/handoff/timing.tcl > $(HANDOFF)/logs/$(1)/timing_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF)/logs/$(1)/timing_$$*.log; exit 1; }

$(HANDOFF)/$(1)/timing/summary.txt: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/$(1)/timing/$(mode)_%.rpt))
	{ echo "Worst slack, total negative slack (ps) and violating endpoints, from OpenSTA on the views"; echo; \
	  printf '%-6s %-6s %10s %12s %8s %10s %12s %8s\n' mode corner setup_wns setup_tns setup_n hold_wns hold_tns hold_n; \
	  cat $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(HANDOFF)/logs/$(1)/$(mode)_%.summary)); } > $$@

$(HANDOFF)/$(1)/msp_pins.csv: $(2) scripts/pin_order.py
	@mkdir -p $$(@D)
	openroad -no_splash -no_init -threads 1 -exit -python scripts/pin_order.py $(2) --out $$@

$(HANDOFF)/$(1)/sram_power.txt: $(2) $(HANDOFF_SIGNOFF)/$(1)/report.json signoff/$(1).toml scripts/sram_power.py
	@mkdir -p $$(@D)
	python3 scripts/sram_power.py signoff/$(1).toml --run $(HANDOFF_SIGNOFF)/$(1) --odb $(2) \
	  $(HANDOFF_MACRO_LIBS:%=--lib %) --out $$@

$(HANDOFF)/$(1)/README.md: flow/handoff/README.md
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/SHA256SUMS: $(HANDOFF_FILES:%=$(HANDOFF)/$(1)/%)
	cd $$(@D) && sha256sum $(HANDOFF_FILES) > SHA256SUMS
	cd $$(@D) && du -ch $(HANDOFF_FILES) | tail -1
endef

$(foreach revision,$(REVISIONS),$(eval $(call HANDOFF_REVISION,$(revision),$(HANDOFF_ODB_$(revision)),$(HANDOFF_GDS_$(revision)))))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check-floorplan: $(STAMPS)/place.done
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	  RUN_LOG_NAME_STEM=check_floorplan CHECK_INPUT=$(RESULTS)/3_place.odb

# The case is a floorplan with three known faults, so the check must fail on
# it and name each of them.
check-floorplan-case:
	! $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.py \
	    RUN_LOG_NAME_STEM=check_floorplan_case \
	    CHECK_INPUT=$(CURDIR)/tests/cases/floorplan_faults.def
	grep -q "FAIL u_store/u_eq1/u_macro is R0"         $(LOGS)/check_floorplan_case.log
	grep -q "FAIL u_store/u_cs1/u_macro pins face east" $(LOGS)/check_floorplan_case.log
	grep -q "det_valid on the north side, not east"    $(LOGS)/check_floorplan_case.log

# ----------------------------------------------------------------------------
# Scan and reset simulations
# ----------------------------------------------------------------------------

SIM_WORK       ?= $(CURDIR)/build/simscripts
SCAN_ODB       ?= $(RESULTS)/6_final.odb
XCHECK_NETLIST ?= $(RESULTS)/1_2_yosys.v

scan-shift: $(STAMPS)/final.done
	python3 scripts/scan_shift.py --odb $(SCAN_ODB) --work $(SIM_WORK)/scan

scan-shift-eco: $(ECO_STAMPS)/layout.done
	python3 scripts/scan_shift.py --odb $(ECO_RESULTS)/6_final.odb --work $(SIM_WORK)/scan_eco

# The case cuts chain 3 at its hundredth flop in a copy of the netlist, so
# that chain must fail and every other chain pass.
scan-shift-case: $(STAMPS)/final.done
	mkdir -p $(SIM_WORK)
	! python3 scripts/scan_shift.py --odb $(SCAN_ODB) --work $(SIM_WORK)/scan_cut --cut 3:100 \
	    | tee $(SIM_WORK)/scan_cut.txt
	grep -qE '^ +3 .* FAIL ' $(SIM_WORK)/scan_cut.txt
	test $$(grep -cE '^ +[0-9]+ .* PASS$$' $(SIM_WORK)/scan_cut.txt) -eq 8

reset-xcheck: $(STAMPS)/synth.done
	python3 scripts/reset_xcheck.py --netlist $(XCHECK_NETLIST) --work $(SIM_WORK)/xcheck

# With neither reset asserted every control output must stay unknown.
reset-xcheck-case: $(STAMPS)/synth.done
	mkdir -p $(SIM_WORK)
	! python3 scripts/reset_xcheck.py --netlist $(XCHECK_NETLIST) --work $(SIM_WORK)/xcheck_case --no-reset \
	    | tee $(SIM_WORK)/xcheck_case.txt
	grep -q 'rx_ready .*X or Z' $(SIM_WORK)/xcheck_case.txt

# ----------------------------------------------------------------------------
# Measured targets
# ----------------------------------------------------------------------------

MEASURE     ?= $(CURDIR)/build/measure
ASAP7       := $(FLOW_HOME)/platforms/asap7
OPENROAD_PY := openroad -no_splash -exit -python
CASE_LEFS   := --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
               --lef $(ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               --lef $(ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               --lef $(ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               --lef $(ASAP7)/lef/fakeram_256x128.lef

measure: utilization utilization-final vt-share idle-power

utilization: $(STAMPS)/floorplan.done
	$(OPENROAD_PY) scripts/utilization.py $(RESULTS)/2_floorplan.odb --utilization 52 54

utilization-final: $(STAMPS)/final.done
	$(OPENROAD_PY) scripts/utilization.py $(RESULTS)/6_final.odb

vt-share: $(STAMPS)/final.done
	$(OPENROAD_PY) scripts/vt_share.py $(RESULTS)/6_final.odb

# Each case holds known faults, so the script must fail on it and name them.
measure-cases:
	@mkdir -p $(MEASURE)
	! $(OPENROAD_PY) scripts/utilization.py tests/cases/measure/utilization_square.def \
	    --utilization 52 54 $(CASE_LEFS) > $(MEASURE)/utilization_case.log 2>&1
	grep -q "FAIL aspect 0.973" $(MEASURE)/utilization_case.log
	grep -q "FAIL utilization 14.5%" $(MEASURE)/utilization_case.log
	! $(OPENROAD_PY) scripts/vt_share.py tests/cases/measure/vt_heavy.def \
	    $(CASE_LEFS) > $(MEASURE)/vt_share_case.log 2>&1
	grep -q "FAIL SLVT 60.0% of 5 cells" $(MEASURE)/vt_share_case.log

# Idle power needs a layout with its clock tree, so that the tree counts.
# The testbench runs on its netlist, cut at the start and at the end of the
# idle stretch and of the full-rate stretch.
GATE         := $(MEASURE)/gate
POWER_LAYOUT ?= $(RESULTS)/6_final.odb
POWER_SDC    ?= $(POWER_LAYOUT:.odb=.sdc)
TT_CELL_LIBS := $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*_[LR]VT_TT_nldm_2*.lib* $(ASAP7)/lib/NLDM/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*)
TT_LIBS      := $(TT_CELL_LIBS) $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib
GATE_CUTS    := $(GATE)/idle_start.saif $(GATE)/idle_end.saif $(GATE)/workload_start.saif $(GATE)/workload_end.saif

$(GATE)/msp_top.v: $(POWER_LAYOUT) tb/gate/write_netlist.tcl
	@mkdir -p $(@D)
	GATE_LAYOUT=$< GATE_NETLIST=$@ openroad -no_splash -exit tb/gate/write_netlist.tcl

$(GATE)/cells.v:
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $(TT_CELL_LIBS); proc; opt_clean; write_verilog -noattr $@"

# The netlist model is compiled without optimization, because at -Os the
# generated code took minutes a file, about 220 files. Built this way it
# runs at 60 to 280 ns of simulated time a second.
$(GATE)/msp_gate: $(GATE)/msp_top.v $(GATE)/cells.v tb/msp_tb.sv tb/gate/msp_power_dump.sv
	verilator --binary --timing --trace-saif -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --top-module msp_tb -Mdir $(GATE)/obj -o $@ \
	  tb/msp_tb.sv tb/gate/msp_power_dump.sv $(GATE)/msp_top.v $(GATE)/cells.v \
	  tb/models/ICGx1_ASAP7_75t_R.v tb/models/ICGx5_ASAP7_75t_L.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v

$(GATE)/%.saif: $(GATE)/msp_gate
	$< +test=$(word 1,$(subst _, ,$*)) +stop=$(word 2,$(subst _, ,$*)) +saif=$@ +period_ns=0.943 > $(GATE)/$*.log

IDLE_POWER = PLATFORM_DIR=$(ASAP7) $(OPENROAD_PY) scripts/idle_power.py $(POWER_LAYOUT) --sdc $(POWER_SDC) \
             $(addprefix --lib ,$(TT_LIBS)) --rc flow/rc.tcl

idle-power: $(GATE_CUTS)
	$(IDLE_POWER) --idle $(GATE)/idle_start.saif $(GATE)/idle_end.saif \
	  --load $(GATE)/workload_start.saif $(GATE)/workload_end.saif

# With the two windows swapped, the idle figure is the full-rate one, so the
# script must fail on its limit.
idle-power-case: $(GATE_CUTS)
	! $(IDLE_POWER) --idle $(GATE)/workload_start.saif $(GATE)/workload_end.saif \
	  --load $(GATE)/idle_start.saif $(GATE)/idle_end.saif > $(GATE)/idle_power_case.log 2>&1
	grep -q "FAIL idle cell power" $(GATE)/idle_power_case.log

# ----------------------------------------------------------------------------
# Engine issue trace
# ----------------------------------------------------------------------------

# The context's rotator issues are held to the model's schedule, cycle by
# cycle. The case moves every VECP issue of the expected trace one cycle late
# and must fail on the schedule, not on the file.
.PHONY: engine-issue engine-issue-case
ISSUE_BUILD ?= $(CURDIR)/build/unit/engine_issue
ISSUE_RTL   := $(addprefix rtl/,msp_engine.sv msp_engine_context.sv msp_engine_mac.sv msp_engine_microcode.sv \
                 msp_engine_rotator.sv msp_engine_scalar.sv msp_engine_selector.sv)

$(ISSUE_BUILD)/obj/issue_tb: tb/unit/msp_engine_issue_tb.sv $(ISSUE_RTL)
	@mkdir -p $(ISSUE_BUILD)
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --top-module msp_engine_issue_tb --Mdir $(@D) -o issue_tb $^ > $(ISSUE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(ISSUE_BUILD)/build.log; exit 1; }

engine-issue: $(ISSUE_BUILD)/obj/issue_tb
	python3 tests/cases/issue/gen_issue_trace.py --out $(ISSUE_BUILD)/model
	cmp $(ISSUE_BUILD)/model/trace.hex tests/cases/issue/trace.hex
	$< > $(ISSUE_BUILD)/issue.log 2>&1 || { tail -20 $(ISSUE_BUILD)/issue.log; exit 1; }
	grep -x 'PASS msp_engine_issue_tb' $(ISSUE_BUILD)/issue.log

engine-issue-case: $(ISSUE_BUILD)/obj/issue_tb
	python3 tests/cases/issue/gen_issue_trace.py --out $(ISSUE_BUILD)/late --late VECP
	! $< +trace=$(ISSUE_BUILD)/late/trace.hex > $(ISSUE_BUILD)/late.log 2>&1
	grep -m 1 '^ERROR block 0 cycle' $(ISSUE_BUILD)/late.log

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------

# The routing layers M2 to M7 and the die outline, of the whole block and of
# the south row's equalizer and feedback-term channels (runs/r14_*.png).
PICTURES     ?= $(CURDIR)/build/pictures
ROUTE_LAYERS := 20/0,30/0,40/0,50/0,60/0,70/0,235/5
PLOT_LAYOUT   = klayout -zz -rd gds=$(RESULTS)/6_final.gds -rd lyp=$(ASAP7)/KLayout/asap7.lyp \
                -rd layers=$(ROUTE_LAYERS)

pictures: $(STAMPS)/final.done
	@mkdir -p $(PICTURES)
	$(PLOT_LAYOUT) -rd png=$(PICTURES)/layout.png -r scripts/plot_layout.py
	$(PLOT_LAYOUT) -rd png=$(PICTURES)/south.png -rd box=50,0,150,95 -r scripts/plot_layout.py

# Metrics reports take minutes a stage and change nothing in the database,
# so CI leaves them out.
# CI runs its three parts side by side, each sign-off run in a folder of its
# own: the checks of the sources, the flow through placement with the early
# sign-off and the floorplan checks, and the late change's own sources.
CI_SOURCE_CORES ?= 7
CI_FLOW_CORES   ?= 6
CI_ECO_CORES    ?= 2
CI_OUT          := build/signoff

ci:
	$(MAKE) --no-print-directory -j3 ci-sources ci-flow ci-eco

ci-sources:
	signoff run signoff/msp.toml -j $(CI_SOURCE_CORES) --out $(CI_OUT)/ci_sources \
	  --only lock,design,bench,mutants,coverage
	$(MAKE) --no-print-directory engine-issue engine-issue-case

ci-flow:
	$(MAKE) --no-print-directory place NUM_CORES=$(CI_FLOW_CORES) SKIP_REPORT_METRICS=1
	signoff run signoff/msp.toml -j $(CI_FLOW_CORES) --out $(CI_OUT)/ci_early --early $(RESULTS)/3_place.odb
	$(MAKE) --no-print-directory check-floorplan check-floorplan-case

ci-eco: eco-rtl
	signoff run signoff/msp_eco.toml -j $(CI_ECO_CORES) --out $(CI_OUT)/ci_eco --only lock,design,bench

# Both revisions are judged and every own check runs, whatever fails first,
# and the target fails if anything did. The hand-off follows, since its SRAM
# figures come from the sign-off runs.
signoff: all
	status=0; \
	$(SIGNOFF) || status=1; \
	$(SIGNOFF_ECO) || status=1; \
	$(MAKE) --no-print-directory -k check-floorplan scan-shift scan-shift-eco scan-shift-case \
	  reset-xcheck reset-xcheck-case measure measure-cases idle-power-case pictures || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

model:

clean:
	rm -rf $(BUILD)

# ----------------------------------------------------------------------------
# Late change (ECO)
# ----------------------------------------------------------------------------

# The frozen sources stay as they are. The late change is a patch applied to a
# copy of rtl/ and tb/, with a design description that names the copy. The
# testbench patch adds the runs that only the late change passes.
ECO_PATCH    := eco/msp_eco.patch
ECO_TB_PATCH := eco/msp_eco_tb.patch
SIGNOFF_ECO   = signoff run signoff/msp_eco.toml -j $(NUM_CORES)

ECO_RESULTS  := $(ECO_BUILD)/results
ECO_LOGS     := $(ECO_BUILD)/logs
ECO_REPORTS  := $(ECO_BUILD)/reports
ECO_BASE     ?= $(RESULTS)/6_final.odb
ECO_SCOPE    ?= u_store
ECO_LIBS     := $(wildcard $(ASAP7)/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2*.lib*) \
                $(ASAP7)/lib/NLDM/fakeram_256x128.lib $(ASAP7)/lib/NLDM/fakeram_256x64.lib
ECO_SCRIPT   ?= $(CURDIR)/flow/eco_change.tcl
ECO_CONES     = python3 flow/eco_cones.py --liberty $(ECO_LIBS) --scope $(ECO_SCOPE) --hold scan_en=0 \
                --new $(ECO_RESULTS)/1_2_yosys.v

ORFS_ECO = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(DESIGN_CONFIG) NUM_CORES=$(NUM_CORES) WORK_HOME=$(ECO_BUILD) \
           RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_LOGS) REPORTS_DIR=$(ECO_REPORTS) \
           OBJECTS_DIR=$(ECO_BUILD)/objects

.PHONY: eco-rtl eco-ci eco-signoff eco eco-synth eco-layout scan-shift-eco

# make eco reruns a step when the content of its inputs, or the base
# revision's layout, changes. eco-synth and eco-layout run their step
# whatever the stamps say.
INPUTS_eco_synth   ?= $(ECO_PATCH) $(ECO_TB_PATCH) $(INPUTS_synth)
INPUTS_eco_layout  ?= flow/eco_change.tcl flow/kept_wires.tcl flow/eco_cones.py

$(ECO_STAMPS)/layout.hash: $(ECO_STAMPS)/synth.hash $(STAMPS)/final.hash

$(ECO_STAMPS)/%.hash: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(INPUTS_eco_$*) /dev/null; cat $(filter %.hash,$^) /dev/null; } \
	  | sha256sum > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi

$(ECO_STAMPS)/synth.done: $(ECO_STAMPS)/synth.hash
	$(MAKE) --no-print-directory eco-synth
	touch $@

$(ECO_STAMPS)/layout.done: $(ECO_STAMPS)/layout.hash $(ECO_STAMPS)/synth.done $(STAMPS)/final.done
	$(MAKE) --no-print-directory eco-layout
	touch $@

# The patches must apply exactly, without fuzz, so that a frozen source they
# no longer fit stops the build here.
eco-rtl:
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/design.json
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_PATCH)
	patch -p1 -F0 --batch --forward --no-backup-if-mismatch -d $(ECO_DIR) < $(ECO_TB_PATCH)
	sed -e 's#"rtl/#"$(ECO_DIR)/rtl/#' -e 's#"tb/#"$(ECO_DIR)/tb/#' design.json > $(ECO_DIR)/design.json

# The patched copy is synthesized with the flow's own settings, only the
# source list changed. The list is read when the recipe runs, after eco-rtl
# has written it.
eco-synth: eco-rtl
	rm -f $(ECO_RESULTS)/1_*
	$(ORFS_ECO) do-yosys-canonicalize do-yosys \
	  VERILOG_FILES="$$(python3 -c 'import json, os; print(" ".join(os.path.join("$(CURDIR)", f) for f in json.load(open("$(ECO_DIR)/design.json"))["files"]))')"

# The patch is computed from the netlist and DEF that the final step wrote
# beside the base database, and the database must show every net that the
# patch expects on a pin. The patched layout is then compared with the new
# netlist once more.
eco-layout:
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	$(ECO_CONES) --base $(ECO_BASE:.odb=.v) --base-def $(ECO_BASE:.odb=.def) \
	  --patch $(ECO_RESULTS)/6_eco_patch.tcl --report $(ECO_REPORTS)/6_eco_patch.json \
	  | tee $(ECO_LOGS)/6_eco_patch.log
	MSP_ECO_BASE=$(ECO_BASE) MSP_ECO_PATCH=$(ECO_RESULTS)/6_eco_patch.tcl \
	  $(ORFS_ECO) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_eco_change
	$(ORFS_ECO) do-gds
	$(ECO_CONES) --check --base $(ECO_RESULTS)/6_final.v | tee $(ECO_LOGS)/6_eco_check.log

eco: $(ECO_STAMPS)/layout.done

eco-ci: eco-rtl
	$(SIGNOFF_ECO) --only lock,design,bench,mutants,coverage

eco-signoff: eco
	$(SIGNOFF_ECO)
