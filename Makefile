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

# The flow's do-* targets name no prerequisites, so they run one at a
# time (-j1) even under make -j: with the jobserver passed on, the fill
# step ran beside the detailed route and read the routed database that the
# folder held from an earlier build.
ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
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

# Memories whose widened words take the RTL's register names (name:RTL
# word width), see scripts/memory_names.py
MEMORY_NAMES := response.entry_q:10

NETLIST_ID   := $(shell $(HASH) --section Design --section Synthesis --setting 'DONT_USE=$(DONT_USE)' \
                  --setting 'MEMORY_NAMES=$(MEMORY_NAMES)' $(RTL) scripts/memory_names.py)
SYNTH_ID     := $(shell $(HASH) --previous '$(NETLIST_ID)' $(SDC) flow/setup.tcl flow/checks.tcl flow/synth_hooks.tcl)
FLOORPLAN_ID := $(shell $(HASH) --previous '$(SYNTH_ID)' --section Floorplan flow/outline.tcl flow/scan_replace.tcl \
                  flow/pins.tcl flow/floorplan.tcl flow/pdn.tcl flow/floorplan_checks.tcl)
PLACE_ID     := $(shell $(HASH) --previous '$(FLOORPLAN_ID)' --section Placement flow/spares.tcl flow/scan_stitch.tcl flow/place_checks.tcl \
                  flow/export_def.tcl)
CTS_ID       := $(shell $(HASH) --previous '$(PLACE_ID)' --section 'Clock tree' flow/cts_pre.tcl flow/cts_post.tcl)
GRT_ID       := $(shell $(HASH) --previous '$(CTS_ID)' --section Routing flow/grt_hold_pre.tcl flow/grt_hold_post.tcl)
ROUTE_ID     := $(shell $(HASH) --previous '$(GRT_ID)' --section Routing)
ECO_ID       := $(shell $(HASH) --previous '$(ROUTE_ID)' --section ECO flow/extract.tcl flow/eco_timing.tcl)
FINAL_ID     := $(shell $(HASH) --previous '$(ECO_ID)' --section Final flow/timing_report.tcl)

ifeq ($(strip $(FINAL_ID)),)
    $(error stage hashes could not be formed; see the messages above)
endif

STAGES := netlist synth floorplan place cts grt route eco final

stamp = $(STAMPS)/$(1)-$($(2)_ID)

# Forget this stage and every later one before running it
define restart
	mkdir -p $(STAMPS)
	rm -f $(foreach stage,$(wordlist $(1),99,$(STAGES)),$(STAMPS)/$(stage)-*)
endef

.PHONY: all synth floorplan place ci-place timing-place cts timing-cts grt route route-eco final views signoff picture clean \
        ci ci-function ci-early checks-final record picture-final signoff-base run-signoff-base record-base

all: final

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

$(call stamp,netlist,NETLIST):
	$(call restart,1)
	$(ORFS) do-yosys-canonicalize do-yosys
	$(PYTHON) scripts/memory_names.py --netlist $(RESULTS)/1_2_yosys.v $(addprefix --memory ,$(MEMORY_NAMES))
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
	    --outline $(OUTLINE) --lef $(PLATFORM_LEFS) \
	    --spares $(REPORTS)/spares.txt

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
	$(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=4_2_timing_typ BPU_TIMING_STAGE=4_cts \
	    CORNERS=typ

# Global route stops on any overflow, so a detailed route only ever
# starts from a clean 5_1_grt.odb, and a failed one restarts there
$(call stamp,grt,GRT): | $(call stamp,cts,CTS)
	$(call restart,6)
	$(ORFS) do-5_1_grt
	touch $@

grt: $(call stamp,grt,GRT)

$(call stamp,route,ROUTE): | $(call stamp,grt,GRT)
	$(call restart,7)
	rm -f $(addprefix $(RESULTS)/,5_2_route.odb 5_3_fillcell.odb 5_route.odb 5_route.sdc)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route: $(call stamp,route,ROUTE)

# The ECO stage repairs what the route left on the routed database, and
# writes the filled database that the final report reads
$(call stamp,eco,ECO): | $(call stamp,route,ROUTE)
	$(call restart,8)
	$(ORFS) run RUN_SCRIPT=$(abspath flow/extract.tcl) RUN_LOG_NAME_STEM=5_4_extract \
	    BPU_EXTRACT_DB=5_route.odb BPU_EXTRACT_SDC=5_route.sdc BPU_EXTRACT_SPEF=5_4_eco.spef
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_timing.tcl) RUN_LOG_NAME_STEM=5_4_eco CORNERS="slow fast typ"
	touch $@

route-eco: $(call stamp,eco,ECO)

$(call stamp,final,FINAL): | $(call stamp,eco,ECO)
	$(call restart,9)
	$(ORFS) do-6_final.sdc do-6_report elapsed
	$(ORFS) do-gds
	$(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=6_2_timing BPU_TIMING_STAGE=6_final
	$(ORFS) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=6_2_timing_typ BPU_TIMING_STAGE=6_final \
	    CORNERS=typ
	touch $@

final: $(call stamp,final,FINAL)

# ------------------------------------------------------------------
# Hand-off views, one session for each corner
# ------------------------------------------------------------------

VIEWS := build/views

# $(1): variant, $(2): views folder. Each corner and each mode is written in
# a session of its own, since with several corners loaded the fast model
# takes the slow corner's clock-to-output delays.
define write_views
	rm -rf $(2) && mkdir -p $(2)
	sed '/set_driving_cell/d' $(SDC) > $(BUILD)/results/asap7/bpu/$(1)/6_views.sdc
	for corner in slow fast; do \
	    $(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_$$corner \
	        CORNERS=$$corner BPU_VIEWS=$(abspath $(2)) BPU_VIEWS_MODE=func; \
	done
	$(ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=7_views_shift \
	    CORNERS=slow BPU_VIEWS=$(abspath $(2)) BPU_VIEWS_MODE=shift
	for lib in $(2)/bpu_ss.lib $(2)/bpu_ff.lib; do \
	    { echo "/* Generated by make $(3) (flow/views.tcl): write_timing_model with this corner alone loaded */"; \
	      sed '/^ *date *:/d' $$lib; } > $$lib.new && mv $$lib.new $$lib; \
	done
	{ echo "# Generated by make $(3) (flow/views.tcl): write_abstract_lef of the routed block"; \
	  cat $(2)/bpu.lef; } > $(2)/bpu.lef.new && mv $(2)/bpu.lef.new $(2)/bpu.lef
	cp $(BUILD)/results/asap7/bpu/$(1)/6_final.v $(2)/bpu.v
	cp $(BUILD)/results/asap7/bpu/$(1)/6_final.def $(2)/bpu.def
	cp $(BUILD)/results/asap7/bpu/$(1)/6_final.gds $(2)/bpu.gds
	for corner in ss tt ff; do cp $(BUILD)/results/asap7/bpu/$(1)/6_final.spef $(2)/bpu_$$corner.spef; done
endef

views: final
	$(call write_views,$(VARIANT),$(VIEWS),views)

# ------------------------------------------------------------------
# Continuous integration: the function checks, the flow through
# placement with its checks, and the constraints on the placed design
# ------------------------------------------------------------------

# The function checks and the flow through placement share no file, so
# they run side by side: the flow on its NUM_CORES threads, the function
# checks on the rest of the machine's cores. Each target's output is
# printed whole when it ends.
CI_FUNCTION_JOBS := 7

ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function ci-early

ci-function:
	$(PYTHON) -m pytest -q model tests
	signoff run signoff/bpu.toml --only lock,design,bench,coverage,mutants -j $(CI_FUNCTION_JOBS) \
	    --out build/signoff/ci_function

ci-early: ci-place
	signoff run signoff/bpu.toml --early $(RESULTS)/3_place.odb -j $(NUM_CORES) --out build/signoff/ci_early

# ------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------

# The project's own checks on the final database: targets, port-register
# clocks, scan shift through every chain, the four-state reset run, and on
# the RTL the torn-capture reset run and the fetch rate with training waiting
CHECKS   := build/checks/$(VARIANT)
VERDICTS := build/verdicts

checks-final: final
	mkdir -p $(VERDICTS) && echo FAIL > $(VERDICTS)/$(VARIANT)-checks
	$(PYTHON) scripts/check_floorplan.py --def $(RESULTS)/6_final.def --config $(CONFIG) \
	    --outline $(OUTLINE) --lef $(PLATFORM_LEFS) \
	    --spares $(REPORTS)/spares.txt
	$(PYTHON) scripts/check_vt_mix.py $(RESULTS)/6_final.def
	$(PYTHON) scripts/skew_ports.py --odb $(RESULTS)/6_final.odb --spef $(RESULTS)/6_final.spef --out $(CHECKS)/skew_ports
	$(PYTHON) scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(REPORTS)/scan_chains.txt --out $(CHECKS)/scan_shift
	$(PYTHON) scripts/four_state.py --rtl --out $(CHECKS)/four_state_rtl
	$(PYTHON) scripts/four_state.py --netlist $(RESULTS)/6_final.v --out $(CHECKS)/four_state_final
	$(PYTHON) scripts/reset_tear.py --rtl rtl --out $(CHECKS)/reset_tear
	$(PYTHON) scripts/train_rate.py --rtl rtl --out $(CHECKS)/train_rate
	$(PYTHON) scripts/clock_gates.py --out $(CHECKS)/clock_gates
	echo pass > $(VERDICTS)/$(VARIANT)-checks

# make record passes --record to every sign-off run
SIGNOFF_RECORD :=

# $(1): configuration, $(2): revision. The log keeps the verdict line
# for the summary.
define run_signoff
	mkdir -p $(VERDICTS)
	signoff run signoff/$(1).toml -j $(NUM_CORES) $(SIGNOFF_RECORD) | tee $(VERDICTS)/$(2)-signoff.log
endef

# $(1): revisions. One line for each: its own checks, then the last line
# of its sign-off.
define summary
	echo; \
	printf '%-9s %-11s %s\n' Revision "Own checks" Sign-off; \
	for revision in $(1); do \
	    own=$$(cat $(VERDICTS)/$$revision-checks 2>/dev/null || echo "not run"); \
	    verdict="not run"; \
	    if test -f $(VERDICTS)/$$revision-signoff.log; then \
	        verdict=$$(grep '^SIGNOFF ' $(VERDICTS)/$$revision-signoff.log | tail -n 1 || true); \
	        verdict=$${verdict:-"no verdict, see $(VERDICTS)/$$revision-signoff.log"}; \
	    fi; \
	    printf '%-9s %-11s %s\n' $$revision "$$own" "$$verdict"; \
	done
endef

# Each revision's sign-off and its own checks run with --keep-going, so
# that a failure of one still lets the others run. The ECO revision is
# built on the base's final database whatever the base's verdict, but not
# when the base's build failed. The sign-off runs in a target of its own
# because make -n still runs every line that calls $(MAKE).
signoff:
	rm -f $(VERDICTS)/base-* $(VERDICTS)/eco-*
	status=0; \
	$(MAKE) --no-print-directory --keep-going run-signoff-base checks-final run-signoff-eco checks-eco || status=$$?; \
	$(call summary,base eco); \
	exit $$status

signoff-base:
	rm -f $(VERDICTS)/base-*
	status=0; \
	$(MAKE) --no-print-directory --keep-going run-signoff-base checks-final || status=$$?; \
	$(call summary,base); \
	exit $$status

run-signoff-base: final views
	$(call run_signoff,bpu,base)

record:
	$(MAKE) --no-print-directory signoff SIGNOFF_RECORD=--record

record-base:
	$(MAKE) --no-print-directory signoff-base SIGNOFF_RECORD=--record

clean:
	rm -rf $(BUILD) $(VIEWS)

# ------------------------------------------------------------------
# ECO sources: the frozen rtl/ and tb/ with the patches in eco/
# applied, copied again whenever a source or a patch changes
# ------------------------------------------------------------------

ECO_SRC     := build/eco/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_SRC_ID  := $(shell $(PYTHON) scripts/stage_hash.py $(sort $(shell find rtl tb -type f)) $(ECO_PATCHES))

.PHONY: eco-src

eco-src: $(ECO_SRC)/.source-$(ECO_SRC_ID)

# The copy is patched aside and moved into place only when every patch
# applies exactly, so a failed patch leaves no half-patched sources
$(ECO_SRC)/.source-$(ECO_SRC_ID):
	test -n "$(ECO_SRC_ID)" || { echo "eco-src: the source hash could not be formed" >&2; exit 1; }
	rm -rf $(ECO_SRC) $(ECO_SRC).new
	mkdir -p $(ECO_SRC).new
	cp -r rtl tb $(ECO_SRC).new/
	for file in $(ECO_PATCHES); do \
	    patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC).new -i $(CURDIR)/$$file \
	        || { echo "eco-src: $$file does not apply to the frozen sources, see $(ECO_SRC).new" >&2; exit 1; }; \
	done
	touch $(ECO_SRC).new/.source-$(ECO_SRC_ID)
	mv $(ECO_SRC).new $(ECO_SRC)

# ------------------------------------------------------------------
# ECO revision: the ECO RTL through the base synthesis, then the
# scripted change on a copy of the base's final routed database
# ------------------------------------------------------------------

ECO_VARIANT   := eco
ECO_RESULTS   := $(BUILD)/results/asap7/bpu/$(ECO_VARIANT)
ECO_REPORTS   := $(BUILD)/reports/asap7/bpu/$(ECO_VARIANT)
ECO_STAMPS    := $(BUILD)/stamps/$(ECO_VARIANT)
ECO_CHECKS    := build/checks/$(ECO_VARIANT)
BASE_RESULTS  := $(BUILD)/results/asap7/bpu/base
BASE_REPORTS  := $(BUILD)/reports/asap7/bpu/base
BASE_FINAL    := $(BUILD)/stamps/base/final-$(FINAL_ID)

# Registers whose next state the ECO changes or adds
ECO_REGISTERS := fetch.fetch_ready_q fetch.starvation_count_q*

ECO_SYNTH_ID    := $(shell $(HASH) --previous '$(ECO_SRC_ID)' --section Design --section Synthesis \
                     --setting 'DONT_USE=$(DONT_USE)' $(SDC) flow/setup.tcl flow/checks.tcl flow/synth_hooks.tcl)
ECO_REVISION_ID := $(shell $(HASH) --previous '$(FINAL_ID) $(ECO_SYNTH_ID)' --section ECO --section Final \
                     --setting 'ECO_REGISTERS=$(ECO_REGISTERS)' flow/setup.tcl flow/eco_revision.tcl flow/eco_route.tcl \
                     flow/eco_route.py flow/timing_report.tcl)

ifeq ($(strip $(ECO_REVISION_ID)),)
    $(error ECO stage hashes could not be formed; see the messages above)
endif

ORFS_ECO = $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) BPU_RTL_FILES="$$(echo $(abspath $(ECO_SRC))/rtl/*.sv)"

.PHONY: eco-synth eco-trial eco-revision checks-eco views-eco signoff-eco run-signoff-eco record-eco eco-frozen check-eco-frozen

# The base's own synthesis stages, run in the ECO variant on the
# patched copy, so that every setting is the base's
eco-synth: eco-src
	$(MAKE) --no-print-directory VARIANT=$(ECO_VARIANT) RTL="$$(echo $(ECO_SRC)/rtl/*.sv)" synth

# The base's final database is copied, never opened in place. The
# revision then gets the base's final report, GDS and timing reports.
$(ECO_STAMPS)/revision-$(ECO_REVISION_ID): | $(BASE_FINAL) eco-synth
	mkdir -p $(ECO_STAMPS) $(ECO_RESULTS) $(ECO_REPORTS)
	rm -f $(ECO_STAMPS)/revision-*
	cp $(BASE_RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_base.odb
	cp $(BASE_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_route.py) BPU_ECO_SCRIPT=$(abspath flow/eco_revision.tcl) \
	    RUN_LOG_NAME_STEM=5_5_eco_revision \
	    CORNERS="slow fast typ" BPU_ECO_START=6_0_base.odb BPU_ECO_START_SDC=5_route.sdc \
	    BPU_ECO_NETLIST=$(abspath $(ECO_RESULTS)/1_synth.v) BPU_ECO_REGISTERS='$(ECO_REGISTERS)' \
	    BPU_BASE_CHAINS=$(abspath $(BASE_REPORTS)/scan_chains.txt)
	$(ORFS_ECO) do-6_final.sdc do-6_report elapsed
	$(ORFS_ECO) do-gds
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=6_2_timing BPU_TIMING_STAGE=6_final
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/timing_report.tcl) RUN_LOG_NAME_STEM=6_2_timing_typ \
	    BPU_TIMING_STAGE=6_final CORNERS=typ
	touch $@

eco-revision: $(ECO_STAMPS)/revision-$(ECO_REVISION_ID)

# The change mapped onto the spares of the base after the clock tree,
# without its route. The ECO revision is built only when the new cone
# meets setup at the slow corner there, since the routed base can't be
# resized. The base is routed and signed off either way.
ECO_TRIAL_VARIANT := eco-trial
ECO_TRIAL_RESULTS := $(BUILD)/results/asap7/bpu/$(ECO_TRIAL_VARIANT)
ECO_TRIAL_ID      := $(shell $(HASH) --previous '$(CTS_ID) $(ECO_SYNTH_ID)' --section ECO \
                       --setting 'ECO_REGISTERS=$(ECO_REGISTERS)' flow/eco_revision.tcl flow/eco_route.tcl flow/eco_route.py)
ECO_TRIAL_STAMP   := $(ECO_STAMPS)/trial-$(ECO_TRIAL_ID)

$(ECO_TRIAL_STAMP): | $(call stamp,cts,CTS) eco-synth
	mkdir -p $(ECO_STAMPS) $(ECO_TRIAL_RESULTS)
	rm -f $(ECO_STAMPS)/trial-*
	cp $(RESULTS)/4_cts.odb $(ECO_TRIAL_RESULTS)/4_cts.odb
	cp $(RESULTS)/4_cts.sdc $(ECO_TRIAL_RESULTS)/4_cts.sdc
	$(ORFS) FLOW_VARIANT=$(ECO_TRIAL_VARIANT) run RUN_SCRIPT=$(abspath flow/eco_route.py) \
	    BPU_ECO_SCRIPT=$(abspath flow/eco_revision.tcl) RUN_LOG_NAME_STEM=4_3_eco_trial \
	    CORNERS="slow fast typ" BPU_ECO_START=4_cts.odb BPU_ECO_START_SDC=4_cts.sdc BPU_ECO_ROUTE=0 \
	    BPU_ECO_SETUP_FLOOR=0 BPU_ECO_NETLIST=$(abspath $(ECO_RESULTS)/1_synth.v) BPU_ECO_REGISTERS='$(ECO_REGISTERS)' \
	    BPU_BASE_CHAINS=$(abspath $(REPORTS)/scan_chains.txt)
	touch $@

eco-trial: $(ECO_TRIAL_STAMP)

$(ECO_STAMPS)/revision-$(ECO_REVISION_ID): | $(ECO_TRIAL_STAMP)

# The own checks of checks-final on the revision, and its clock tree
# against the base's. four_state.py reads only rtl/, so the ECO RTL's
# four-state run is made on its synthesized netlist; the torn-capture run
# reads the patched RTL copy.
checks-eco: eco-revision
	mkdir -p $(VERDICTS) && echo FAIL > $(VERDICTS)/eco-checks
	$(PYTHON) scripts/check_floorplan.py --def $(ECO_RESULTS)/6_final.def --config $(CONFIG) \
	    --outline $(BASE_RESULTS)/outline.txt --lef $(PLATFORM_LEFS) \
	    --spares $(BASE_REPORTS)/spares.txt
	$(PYTHON) scripts/check_vt_mix.py $(ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/check_eco_clock.py --base $(BASE_RESULTS)/6_final.def --eco $(ECO_RESULTS)/6_final.def
	$(PYTHON) scripts/skew_ports.py --odb $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	    --out $(ECO_CHECKS)/skew_ports
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v --chains $(ECO_REPORTS)/scan_chains.txt \
	    --out $(ECO_CHECKS)/scan_shift
	$(PYTHON) scripts/four_state.py --netlist $(ECO_RESULTS)/1_synth.v --out $(ECO_CHECKS)/four_state_synth
	$(PYTHON) scripts/four_state.py --netlist $(ECO_RESULTS)/6_final.v --out $(ECO_CHECKS)/four_state_final
	$(PYTHON) scripts/reset_tear.py --rtl $(ECO_SRC)/rtl --out $(ECO_CHECKS)/reset_tear
	$(PYTHON) scripts/train_rate.py --rtl $(ECO_SRC)/rtl --out $(ECO_CHECKS)/train_rate
	$(PYTHON) scripts/clock_gates.py --rtl $(ECO_SRC)/rtl --out $(ECO_CHECKS)/clock_gates
	echo pass > $(VERDICTS)/eco-checks

views-eco: eco-revision
	$(call write_views,$(ECO_VARIANT),build/views-eco,views-eco)

# The [frozen] layers and exceptions of signoff/bpu_eco.toml come from
# the ECO report and both final DEFs. The spare names and the changed
# layers follow the base's layout and can change when the base is
# rebuilt, so the sign-off is not run while they differ from the inputs.
ECO_REPORT := $(ECO_REPORTS)/eco_revision.txt

# Layers that the ECO must leave as the base has them: M7 with its
# straps, and the top's M8 and M9
ECO_HELD_LAYERS := V6,M7,V7,M8,V8,M9,V9

eco-frozen: eco-revision
	$(PYTHON) scripts/eco_frozen.py --report $(ECO_REPORT) --config signoff/bpu_eco.toml \
	    --base-def $(BASE_RESULTS)/6_final.def --eco-def $(ECO_RESULTS)/6_final.def \
	    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --held $(ECO_HELD_LAYERS) --write

check-eco-frozen: eco-revision
	$(PYTHON) scripts/eco_frozen.py --report $(ECO_REPORT) --config signoff/bpu_eco.toml \
	    --base-def $(BASE_RESULTS)/6_final.def --eco-def $(ECO_RESULTS)/6_final.def \
	    --tech-lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --held $(ECO_HELD_LAYERS)

# Sign-off of the ECO revision, then its own checks
signoff-eco:
	rm -f $(VERDICTS)/eco-*
	status=0; \
	$(MAKE) --no-print-directory --keep-going run-signoff-eco checks-eco || status=$$?; \
	$(call summary,eco); \
	exit $$status

run-signoff-eco: eco-revision check-eco-frozen views-eco
	$(call run_signoff,bpu_eco,eco)

record-eco:
	$(MAKE) --no-print-directory signoff-eco SIGNOFF_RECORD=--record
