# ==================================================================
# config.mk  ORFS design settings for the bpu strip
# ==================================================================

# ------------------------------------------------------------------
# Design
# ------------------------------------------------------------------

export BPU_ROOT       := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
export BPU_FLOW        = $(BPU_ROOT)/flow
export BPU_SDC         = $(BPU_ROOT)/constraints/bpu.sdc

export DESIGN_NAME     = bpu
export PLATFORM        = asap7

BPU_RTL_FILES         ?= $(sort $(wildcard $(BPU_ROOT)/rtl/*.sv))
export VERILOG_FILES   = $(BPU_RTL_FILES)
export SDC_FILE        = $(BPU_SDC)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# The first flavour gives the flops, ties and clock buffers
export ASAP7_USE_VT    = LVT RVT SLVT

# Both corners are repaired; the macros have one typical view, read at both
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS   = 0

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

export SYNTH_HDL_FRONTEND    = slang
export SYNTH_HIERARCHICAL    = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111

# No stock adder map: ABC maps the sums for delay
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_AREA              = 0

export POST_SYNTH_TCL        = $(BPU_FLOW)/synth_hooks.tcl

# The redirect window test keeps its own hierarchy, so that ABC does not
# fold its select into the tag compare chain ahead of fetch_ready
export SYNTH_KEEP_MODULES    = bpu_tag_bound$$bpu.tag_table.oldest_bound \
                               bpu_tag_bound$$bpu.tag_table.end_bound

# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

# Outline fixed at RTL freeze: 5:1 from 52% starting utilization of the
# frozen netlist (flow/outline.tcl gives these values from its area)
export BPU_DIE_AREA          = 0 0 377.46 77.22
export BPU_CORE_AREA         = 1.08 1.08 376.38 76.14
export BPU_UTILIZATION       = 0.52
export BPU_ASPECT            = 5.0
export BPU_CORE_MARGIN       = 1.08

export PRE_FLOORPLAN_TCL     = $(BPU_FLOW)/scan_replace.tcl
export FOOTPRINT_TCL         = $(BPU_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL   = $(BPU_FLOW)/floorplan.tcl
export MACRO_ROWS_HALO_X     = 1.08
export MACRO_ROWS_HALO_Y     = 1.08
export PDN_TCL               = $(BPU_FLOW)/pdn.tcl
export POST_PDN_TCL          = $(BPU_FLOW)/floorplan_checks.tcl

# ------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------

# Every repair of slew and load fixes to 80% of the limit, since routed
# wires come out longer than the estimates that the repairs read
export SLEW_MARGIN            = 20
export CAP_MARGIN             = 20

export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(BPU_FLOW)/scan_stitch.tcl

# Spare cells, MASTER:COUNT. The fetch_ready mix is the 1.1 starvation
# change list with half as many again, its hold delay cells included, and
# the functions that the change list of the present RTL adds to it (five
# AND3, one each of OR5, NAND3, OAI22 and OA22) or needs more of (two OR2
# and two AND4), again with half as many again.
export BPU_SPARES_TIE         = TIELOx1_ASAP7_75t_L
export BPU_SPARES_FETCH_READY = SDFHx1_ASAP7_75t_L:6 NAND2x1_ASAP7_75t_R:6 OA211x2_ASAP7_75t_R:6 \
                                OA211x2_ASAP7_75t_SL:2 OR3x1_ASAP7_75t_R:6 INVx1_ASAP7_75t_R:6 \
                                INVx1_ASAP7_75t_L:3 AO21x1_ASAP7_75t_R:5 OR4x1_ASAP7_75t_R:3 \
                                OR4x1_ASAP7_75t_SL:2 AOI211x1_ASAP7_75t_R:3 AOI21x1_ASAP7_75t_R:3 \
                                HB1xp67_ASAP7_75t_R:6 OA33x2_ASAP7_75t_R:2 OAI21x1_ASAP7_75t_R:2 \
                                MAJx2_ASAP7_75t_R:2 OR2x2_ASAP7_75t_L:2 AND4x1_ASAP7_75t_R:2 \
                                OA21x2_ASAP7_75t_SL:2 OA21x2_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
                                BUFx2_ASAP7_75t_R:2 AO32x1_ASAP7_75t_SL:2 \
                                AND3x1_ASAP7_75t_R:4 AND3x1_ASAP7_75t_SL:4 OR5x1_ASAP7_75t_L:2 \
                                NAND3x1_ASAP7_75t_R:2 OAI22x1_ASAP7_75t_R:2 OA22x2_ASAP7_75t_R:2 \
                                OR2x2_ASAP7_75t_R:1 AND4x1_ASAP7_75t_R:1
# The bank and spread mixes hold the functions of the read-address select
# decode (OAI21, OA21, NOR2, OR3) and the commonest of the base netlist
export BPU_SPARES_BANK        = SDFHx1_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
                                INVx1_ASAP7_75t_R:2 AO21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:2 \
                                OA21x2_ASAP7_75t_R:2 OR3x1_ASAP7_75t_R:1 AND2x2_ASAP7_75t_R:1 \
                                XNOR2x1_ASAP7_75t_R:1 BUFx2_ASAP7_75t_R:2 HB1xp67_ASAP7_75t_R:2
export BPU_SPARES_SPREAD      = SDFHx1_ASAP7_75t_L:1 NAND2x1_ASAP7_75t_R:2 NOR2x1_ASAP7_75t_R:2 \
                                INVx1_ASAP7_75t_R:2 AOI21x1_ASAP7_75t_R:1 OAI21x1_ASAP7_75t_R:1 \
                                AO22x1_ASAP7_75t_R:1 AO221x1_ASAP7_75t_R:1 AND2x2_ASAP7_75t_R:1 \
                                XNOR2x1_ASAP7_75t_R:1 OR3x1_ASAP7_75t_R:1 OA21x2_ASAP7_75t_R:1 \
                                BUFx2_ASAP7_75t_R:2 HB1xp67_ASAP7_75t_R:2
export BPU_SPARES_PITCH       = 30
export BPU_SPARES_LINES       = 3
export BPU_SPARES_GAP         = 0.108
# The placement stage does not see the floorplan's MACRO_ROWS_HALO_X
export BPU_SPARES_HALO       := $(MACRO_ROWS_HALO_X)
export POST_DETAIL_PLACE_TCL  = $(BPU_FLOW)/place_checks.tcl

# ------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------

# Small leaf clusters keep each leaf wire short, so that the clock pins
# stay under the 60 ps slew limit at the typical corner
export CTS_CLUSTER_SIZE       = 12
export CTS_CLUSTER_DIAMETER   = 24

export SKIP_CTS_REPAIR_TIMING = 1
# Margins over sign-off: the flow's last report read setup as sign-off
# did and hold at the fast corner 4.5 ps pessimistic (route-frz against
# signoff-frz2). Hold also covers the typical corner, which the flow
# does not load, and the 6 ps that the top's flat timing takes. At 15 ps
# the route of sp2 left the checkpoint write inputs at 2.4 ps at FF.
export HOLD_SLACK_MARGIN      = 20
export SETUP_SLACK_MARGIN     = 10
# The fetch_ready flop's paths keep 40 ps more setup margin than the
# rest, for an ECO on fixed spare sites: the clock's 33 ps and 40 (ps)
export BPU_FETCH_READY_UNCERTAINTY = 73
export PRE_CTS_TCL            = $(BPU_FLOW)/cts_pre.tcl
export POST_CTS_TCL           = $(BPU_FLOW)/cts_post.tcl

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# The kit has no antenna rules
export SKIP_ANTENNA_REPAIR    = 1

# The repair after global routing pads the port inputs by this much more
# than the hold margin, the loss that the estimate hides there (ps). The
# port budgets' reference register drifts as well: the tree step takes
# the register nearest the mean arrival on the placement estimate, and on
# the extracted layout of sp3 that register came 18.2 ps after the mean
# at FF, so sign-off read scan_in[9] 16.5 ps worse than the flow. The
# routed ECO stage reads the ports against sign-off's register and
# repairs them there (flow/eco_timing.tcl). A margin of 30 here (rel12)
# kept every input above 12 ps at FF on the route, but moved the wiring
# of a 89-load net in bank 0 from 308.7 to 322.7 ps of slew at FF, over
# sign-off's 320 ps.
export BPU_PORT_HOLD_MARGIN   = 12
export PRE_GLOBAL_ROUTE_TCL   = $(BPU_FLOW)/grt_hold_pre.tcl
export POST_GLOBAL_ROUTE_TCL  = $(BPU_FLOW)/grt_hold_post.tcl

export GLOBAL_ROUTE_ARGS      = -congestion_iterations 50 -congestion_report_iter_step 5 \
                                -critical_nets_percentage 10 -verbose

# A detailed route that has not converged by then stops with its count
export DETAILED_ROUTE_END_ITERATION = 30

# A DRC report after every pass shows where the first passes leave
# their violations
export DETAILED_ROUTE_ARGS    = -droute_end_iter 30 -verbose 1 -drc_report_iter_step 1

# ------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------

# Hold at every corner and setup at the slow one are repaired on the
# routed database up to these figures, and slew is read against its own
# limit (ps)
export BPU_ECO_HOLD_TARGET    = 12
export BPU_ECO_SETUP_TARGET   = 2
export BPU_ECO_SLEW_LIMIT     = 300

# ------------------------------------------------------------------
# Final
# ------------------------------------------------------------------

# Reports at the typical corner, which sign-off judges and the flow
# does not repair
export TYP_LIB_FILES          = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The register files ship no layout
export GDS_ALLOW_EMPTY        = fake.*
