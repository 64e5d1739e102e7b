# ==================================================================
# Makefile  Implementation flow of the bpu strip
# ==================================================================

SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c

FLOW_HOME  ?= /opt/orfs/flow
PYTHON     ?= python3
VARIANT    ?= base
NUM_CORES  := 8

BUILD      := build/flow
CONFIG     := flow/config.mk
SDC        := constraints/bpu.sdc
RTL        ?= $(sort $(wildcard rtl/*.sv))

# Yosys maps plain flops to DFFHQx4, which has no scan twin; the
# platform's config sets this list, so it is given on the command line
DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(abspath $(CONFIG)) WORK_HOME=$(abspath $(BUILD)) \
       FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) \
       BPU_RTL_FILES="$(abspath $(RTL))" DONT_USE_CELLS='$(DONT_USE)'

RESULTS    := $(BUILD)/results/asap7/bpu/$(VARIANT)
REPORTS    := $(BUILD)/reports/asap7/bpu/$(VARIANT)
LOGS       := $(BUILD)/logs/asap7/bpu/$(VARIANT)
STAMPS     := $(BUILD)/stamps/$(VARIANT)
OUTLINE    := $(RESULTS)/outline.txt

PLATFORM_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef

# ------------------------------------------------------------------
# Stage identities: a stage is redone when the hash of its inputs
# (the stage before, its config section, its scripts) changes
# ------------------------------------------------------------------

HASH := $(PYTHON) scripts/stage_hash.py --config $(CONFIG)

NETLIST_ID   := $(shell $(HASH) --section Design --section Synthesis --setting 'DONT_USE=$(DONT_USE)' $(RTL))
SYNTH_ID     := $(shell $(HASH) --previous '$(NETLIST_ID)' $(SDC) flow/setup.tcl flow/checks.tcl flow/synth_hooks.tcl)
FLOORPLAN_ID := $(shell $(HASH) --previous '$(SYNTH_ID)' --section Floorplan flow/outline.tcl flow/scan_replace.tcl \
                  flow/pins.tcl flow/floorplan.tcl flow/eco_space.tcl flow/pdn.tcl flow/floorplan_checks.tcl)
PLACE_ID     := $(shell $(HASH) --previous '$(FLOORPLAN_ID)' --section Placement flow/scan_stitch.tcl flow/place_checks.tcl \
                  flow/export_def.tcl)
CTS_ID       := $(shell $(HASH) --previous '$(PLACE_ID)' --section 'Clock tree' flow/cts_pre.tcl flow/cts_post.tcl)
GRT_ID       := $(shell $(HASH) --previous '$(CTS_ID)' --section Routing)
ROUTE_ID     := $(shell $(HASH) --previous '$(GRT_ID)' --section Routing)
FINAL_ID     := $(shell $(HASH) --previous '$(ROUTE_ID)' --section Final flow/timing_report.tcl)

ifeq ($(strip $(FINAL_ID)),)
    $(error stage hashes could not be formed; see the messages above)
endif

STAGES := netlist synth floorplan place cts grt route final

stamp = $(STAMPS)/$(1)-$($(2)_ID)

# Forget this stage and every later one before running it
define restart
	mkdir -p $(STAMPS)
	rm -f $(foreach stage,$(wordlist $(1),99,$(STAGES)),$(STAMPS)/$(stage)-*)
endef

.PHONY: all synth floorplan place ci-place timing-place cts timing-cts grt route final views signoff picture clean \
        ci ci-function ci-early checks-final record picture-final

all: final

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(call stamp,netlist,NETLIST):
	$(call restart,1)
	$(ORFS) do-yosys-canonicalize do-yosys
	$(PYTHON) scripts/check_vt_mix.py $(RESULTS)/1_2_yosys.v
	touch $@

$(call stamp,synth,SYNTH): | $(call stamp,netlist,NETLIST)
	$(call restart,2)
	cp $(SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.v
	touch $@

synth: $(call stamp,synth,SYNTH)

# ------------------------------------------------------------------
# Floorplan: outline, pins, macros, taps, power grid
# ------------------------------------------------------------------

$(call stamp,floorplan,FLOORPLAN): | $(call stamp,synth,SYNTH)
	$(call restart,3)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/outline.tcl) RUN_LOG_NAME_STEM=2_0_outline BPU_OUTLINE=$(abspath $(OUTLINE))
	$(ORFS) do-floorplan DIE_AREA="$$(sed -n 's/^DIE_AREA=//p' $(OUTLINE))" CORE_AREA="$$(sed -n 's/^CORE_AREA=//p' $(OUTLINE))"
	touch $@

floorplan: $(call stamp,floorplan,FLOORPLAN)

# ------------------------------------------------------------------
# Placement, scan stitching, and the checks that CI runs
# ------------------------------------------------------------------

$(call stamp,place,PLACE): | $(call stamp,floorplan,FLOORPLAN)
	$(call restart,4)
	$(ORFS) do-place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/export_def.tcl) RUN_LOG_NAME_STEM=3_6_export_def
	touch $@

place: $(call stamp,place,PLACE)

ci-place: place
	$(PYTHON) scripts/check_vt_mix.py $(RESULTS)/3_place.def
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/3_place.def --config $(CONFIG) \
	    --outline $(OUTLINE) --lef $(PLATFORM_LEFS)

timing-place: place
	$(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=3_7_timing BPU_TIMING_STAGE=3_place

picture: place
	klayout -zz -r scripts/layout_picture.py -rd def=$(RESULTS)/3_place.def \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PLATFORM_LEFS)" \
	    -rd out=runs/layout_place.png

picture-final: final
	klayout -zz -r scripts/layout_picture.py -rd def=$(RESULTS)/6_final.def \
	    -rd lefs="$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(PLATFORM_LEFS)" \
	    -rd out=runs/layout_final.png

# ------------------------------------------------------------------
# Clock tree, routing, final
# ------------------------------------------------------------------

$(call stamp,cts,CTS): | $(call stamp,place,PLACE)
	$(call restart,5)
	$(ORFS) do-cts
	touch $@

cts: $(call stamp,cts,CTS)

timing-cts: cts
	$(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=4_2_timing BPU_TIMING_STAGE=4_cts

# Global route stops on any overflow, so a detailed route only ever
# starts from a clean 5_1_grt.odb, and a failed one restarts there
$(call stamp,grt,GRT): | $(call stamp,cts,CTS)
	$(call restart,6)
	$(ORFS) do-5_1_grt
	touch $@

grt: $(call stamp,grt,GRT)

$(call stamp,route,ROUTE): | $(call stamp,grt,GRT)
	$(call restart,7)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route: $(call stamp,route,ROUTE)

$(call stamp,final,FINAL): | $(call stamp,route,ROUTE)
	$(call restart,8)
	$(ORFS) do-finish
	$(ORFS) do-gds
	$(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=6_2_timing BPU_TIMING_STAGE=6_final
	touch $@

final: $(call stamp,final,FINAL)

# ------------------------------------------------------------------
# Hand-off views, one session for each corner
# ------------------------------------------------------------------

VIEWS := build/views

views: final
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	    $(ORFS) do-generate_abstract CORNERS=$$corner; \
	    cp $(RESULTS)/bpu.lib $(VIEWS)/bpu_$$corner.lib; \
	done
	cp $(RESULTS)/bpu.lef $(VIEWS)/bpu.lef
	cp $(RESULTS)/6_final.gds $(VIEWS)/bpu.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/bpu.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/bpu.spef
	cp $(SDC) $(VIEWS)/bpu.sdc

# ------------------------------------------------------------------
# Continuous integration: the function checks, the flow through
# placement with its checks, and the constraints on the placed design
# ------------------------------------------------------------------

ci: ci-function ci-early

ci-function:
	$(PYTHON) -m pytest -q model tests
	signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants -j $(NUM_CORES) --out build/signoff/ci_function

ci-early: ci-place
	signoff run signoff/bpu.toml --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/ci_early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The project's own checks on the final database: targets, port-register
# clocks, scan shift through every chain and the four-state reset run
CHECKS := build/checks/$(VARIANT)

checks-final: final
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/6_final.def --config $(CONFIG) \
	    --outline $(OUTLINE) --lef $(PLATFORM_LEFS)
	$(PYTHON) scripts/check_vt_mix.py $(RESULTS)/6_final.def
	$(PYTHON) scripts/skew_ports.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --out $(CHECKS)/skew_ports
	$(PYTHON) scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(REPORTS)/scan_chains.txt --out $(CHECKS)/scan_shift
	$(PYTHON) scripts/four_state.py --rtl --out $(CHECKS)/four_state_rtl
	$(PYTHON) scripts/four_state.py --netlist $(RESULTS)/6_final.v --out $(CHECKS)/four_state_final

# Every sign-off check in both modes, then the own checks; the recipe
# goes on after a failing sign-off and reports both results
signoff: final
	status=0; \
	signoff run signoff/bpu.toml -j $(NUM_CORES) || status=$$?; \
	$(MAKE) --no-print-directory checks-final || status=$$?; \
	exit $$status

record: final
	signoff run signoff/bpu.toml -j $(NUM_CORES) --record

clean:
	rm -rf $(BUILD) $(VIEWS)
