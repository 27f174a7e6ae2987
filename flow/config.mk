AEC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

export DESIGN_NAME = aec
export DESIGN_NICKNAME = aec
export PLATFORM = asap7

# sources
AEC_RTL_LIST = $(shell python3 -c "import json; print(' '.join(json.load(open('$(AEC_ROOT)/design.json'))['files']))" 2>/dev/null)
export VERILOG_FILES ?= $(addprefix $(AEC_ROOT)/,$(AEC_RTL_LIST))
export SDC_FILE ?= $(AEC_ROOT)/constraints/func.sdc
export AEC_SDC = $(SDC_FILE)
export AEC_GROUPS = $(AEC_ROOT)/constraints/groups.sdc

# memories
AEC_MACROS = fakeram_256x128 fakeram7_128x64 fakeram7_256x256
export ADDITIONAL_LEFS = $(foreach macro,$(AEC_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(AEC_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SYNTH_BLACKBOXES = $(AEC_MACROS)

# corners
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# threads
export NUM_CORES = 12

# synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE :=
# no read-port register merging and no state recoding: every RTL register stays a register of its own
export SYNTH_ARGS = -noabc -nordff -nofsm
export SYNTH_CANONICALIZE_TCL = $(AEC_ROOT)/flow/synth_registers.tcl
# the platform's area script maps arithmetic for delay, which the speed script does not: placed WNS -80 ps against -305
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang

# floorplan
# outline fixed at RTL freeze: 53% utilization of the synthesized netlist at an aspect of 1.6,
# with 1.08 um between die and core
export DIE_AREA = 0 0 275.616 171.990
export CORE_AREA = 1.080 1.080 274.536 170.910
export POST_FLOORPLAN_TCL = $(AEC_ROOT)/flow/scan_swap.tcl
export IO_CONSTRAINTS = $(AEC_ROOT)/flow/pins.tcl
export MACRO_PLACEMENT_TCL = $(AEC_ROOT)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(AEC_ROOT)/flow/regions.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(AEC_ROOT)/flow/pdn.tcl

# placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(AEC_ROOT)/flow/scan_stitch.tcl
export AEC_SCAN_CHAINS = $(RESULTS_DIR)/scan_chains.txt
export POST_GLOBAL_PLACE_TCL = $(AEC_ROOT)/flow/place_checks.tcl
export AEC_PLACE_REPAIR ?= 1
export PRE_RESIZE_TCL = $(AEC_ROOT)/flow/scan_enable.tcl
export POST_RESIZE_TCL = $(AEC_ROOT)/flow/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(AEC_ROOT)/flow/place_report.tcl
export AEC_REPORTS = $(REPORTS_DIR)

# the detailed improver moves register file flops out of their region
export ENABLE_DPO = 0

# clock tree: clock wires estimated on the routed tree's layers, repair after the tree with the
# constraints sourced again. Leaves are BUFx8 driving up to 30 sinks within 50 um, in place of the
# BUFx12 leaves with about 12 sinks that the builder chose from its buffer list, and no dummy loads:
# on release 1.0's placement that took the tree from 1,424 buffers and 1,081 dummy loads to 560
# buffers (runs/clock-1.rst).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -buf_list {$(CTS_BUF_LIST)} \
  -sink_clustering_buffer BUFx8_ASAP7_75t_L -sink_clustering_size 30 -sink_clustering_max_diameter 50
export AEC_CLOCK_WIRES = $(AEC_ROOT)/flow/clock_wires.tcl
export PRE_CTS_TCL = $(AEC_ROOT)/flow/cts_pre.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(AEC_ROOT)/flow/cts_post.tcl
export AEC_MACRO_CLOCKS = $(AEC_ROOT)/flow/macro_clocks.tcl

# routing on M2 to M7, clocks on M4 to M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export PRE_GLOBAL_ROUTE_TCL = $(AEC_ROOT)/flow/grt_pre.tcl
# The register-file region's west edge keeps a few edges over capacity after 30 rounds; the
# detailed router takes the rest, and the overflow is recorded with the run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# final report with resistance on the M8 and M9 straps
export PRE_FINAL_REPORT_TCL = $(AEC_ROOT)/flow/final_pre.tcl

# repair
# The estimates from global routes read long nets 12% light in capacitance and up to 30% fast in
# slew against the extracted routes of run r3 (runs/rc-1.rst), so slew is repaired to 75% of the
# limit and setup with 10 ps in hand. Layer resistance and capacitance themselves agree within a
# few percent, and stay as the platform sets them.
export SLEW_MARGIN = 25
export CAP_MARGIN = 10
# Hold: the global-route estimate read fast-corner hold 7.5 ps optimistic at the median and up to
# 18.8 ps on register-file scan paths against the extracted routes of run r3 (runs/rc-1.rst). A
# margin of 20 ps doubled the hold buffers after the tree (13,972 against 6,039 in run r4) and
# crowded the register-file region until global routing overflowed (run r5a), so the flow keeps
# 10 ps and the ECO stage repairs hold with sign-off's parasitics.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1
