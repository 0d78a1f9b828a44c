# Dalianite-FSA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     ?= build/flow
SIGNOFF   ?= signoff

WORK          := $(abspath $(BUILD))
DESIGN_CONFIG := $(CURDIR)/flow/fsa/config.mk
RESULTS       := $(WORK)/results/ihp-sg13g2/fsa/base
LOGS          := $(WORK)/logs/ihp-sg13g2/fsa/base
VIEWS         := $(WORK)/views

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

# Inputs of each stage that ORFS does not track
RTL             = $(or $(VERILOG_FILES),$(wildcard rtl/*.v))
SETUP           = flow/fsa/config.mk
FLOORPLAN_FILES = flow/fsa/outline.tcl flow/fsa/floorplan_scan.tcl flow/fsa/scan_swap.tcl flow/fsa/floorplan.tcl \
	flow/fsa/pins.tcl flow/fsa/tapcell.tcl flow/fsa/pdn.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl
PLACE_FILES     = flow/fsa/pins.tcl flow/fsa/scan_stitch.tcl flow/fsa/place.tcl
CTS_FILES       = flow/fsa/clock_trunk.tcl flow/fsa/clock_repair.tcl flow/fsa/clock_schedule.tcl flow/fsa/clock_offsets.tcl
ECO_FILES       = flow/fsa/eco_common.tcl flow/fsa/eco_clock.tcl flow/fsa/eco.tcl

.PHONY: all test synth floorplan place check-place report-place cts route eco final gds views check-clock picture signoff model scan clean

all: place views model signoff

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb check-place
# Report timing, density and congestion, and draw the placed layout
report-place:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_placed.tcl RUN_LOG_NAME_STEM=report_placed
	FSA_DEF=$(RESULTS)/3_place.def FSA_LEFS="$$(cat $(RESULTS)/3_place.lefs)" FSA_PNG=$(WORK)/placed.png \
	  klayout -zz -r flow/lib/snapshot.py

cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb
gds: $(RESULTS)/6_final.gds

# Run each stage afresh when its own inputs change
# The stages run by ORFS's do- targets, so that only these rules decide what
# is stale.
$(RESULTS)/1_2_yosys.v: $(RTL) $(SETUP)
	$(ORFS) clean_synth
	$(ORFS) synth

# Take a changed SDC into the synthesized database without a new synthesis
$(RESULTS)/1_synth.odb: $(RESULTS)/1_2_yosys.v flow/fsa/func.sdc
	cp flow/fsa/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOORPLAN_FILES)
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(PLACE_FILES)
	$(ORFS) clean_place
	$(ORFS) do-place

# Build the trees, then set the schedule and repair timing in a session of
# its own
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(CTS_FILES)
	rm -f $(RESULTS)/4_2_schedule.odb
	$(ORFS) clean_cts
	$(ORFS) do-cts
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/clock_repair.tcl RUN_LOG_NAME_STEM=4_2_schedule
	test -f $(RESULTS)/4_2_schedule.odb
	cp $(RESULTS)/4_2_schedule.odb $(RESULTS)/4_cts.odb
	cp $(RESULTS)/4_2_schedule.sdc $(RESULTS)/4_cts.sdc

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/4_cts.odb flow/fsa/global_route.tcl
	$(ORFS) clean_route
	$(ORFS) do-route
	rm -f $(RESULTS)/5_route.odb

# Trim the clock, then repair timing, each against the extracted block
$(RESULTS)/5_route.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_FILES)
	rm -f $(RESULTS)/5_4_clock.odb $(RESULTS)/5_5_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_clock
	test -f $(RESULTS)/5_4_clock.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	test -f $(RESULTS)/5_5_eco.odb
	cp $(RESULTS)/5_5_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_5_eco.sdc $(RESULTS)/5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) clean_finish
	$(ORFS) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.odb
	$(ORFS) do-gds

# Check constraints, macros and supplies on the placed database
# ORFS's run target hides the exit code behind tee, so each mode's check
# leaves a mark when it passes.
check-place: $(RESULTS)/3_place.odb
	rm -f $(LOGS)/check_placed_*.pass
	for mode in func shift; do \
	  FSA_MODE=$$mode $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_placed.tcl RUN_LOG_NAME_STEM=check_placed_$$mode; \
	done
	test -f $(LOGS)/check_placed_func.pass
	test -f $(LOGS)/check_placed_shift.pass

# Collect the hand-off views
# Each timing view is written in a session of its own, because with several
# corners loaded the fast view gets the slow corner's clock-to-output.
views: gds
	$(ORFS) do-generate_abstract CORNERS=fast
	$(ORFS) do-generate_abstract CORNERS=slow
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $(VIEWS)/fsa.gds
	cp $(RESULTS)/6_final.v $(VIEWS)/fsa.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/fsa.spef
	cp $(RESULTS)/fsa.lef $(VIEWS)/fsa.lef
	cp $(RESULTS)/fsa_slow.lib $(VIEWS)/fsa_slow.lib
	cp $(RESULTS)/fsa_fast.lib $(VIEWS)/fsa_fast.lib
	cp $(RESULTS)/scan_chains.txt $(VIEWS)/fsa_scan_chains.txt
	cp flow/fsa/func.sdc flow/fsa/shift.sdc $(VIEWS)/

# Check insertion delay, skew, the offsets and the hold-buffer share
check-clock: final
	status=0; \
	FLOW_HOME=$(FLOW_HOME) FSA_ODB=$(RESULTS)/6_final.odb openroad -exit -no_splash tests/clock/latency.tcl || status=1; \
	FSA_ODB=$(RESULTS)/6_final.odb openroad -exit -no_splash tests/clock/hold_share.tcl || status=1; \
	exit $$status

# Draw the routed layout
picture: gds
	FSA_GDS=$(RESULTS)/6_final.gds FSA_PNG=$(WORK)/routed.png klayout -zz -r flow/lib/routed_picture.py

# Run every check, and fail at the end if any failed
signoff: gds
	status=0; \
	$(SIGNOFF) run signoff/fsa.toml || status=1; \
	openroad -exit -no_splash tests/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	exit $$status

# Run the testbench and the four-state reset check
test:
	bash tb/run.sh
	bash tests/xcheck/run.sh
	bash tests/afifo/run.sh

# Shift a pattern through every scan chain of the newest netlist
scan:
	RESULTS=$(RESULTS) bash tests/scan/run.sh

model:
	bash model/murphi/run.sh

clean:
	rm -rf $(WORK)
