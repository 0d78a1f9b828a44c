# Dalianite-FSA build

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
BUILD     ?= build/flow
SIGNOFF   ?= signoff
SIGNOFF_CORES ?= 7

WORK          := $(abspath $(BUILD))
DESIGN_CONFIG := $(CURDIR)/flow/fsa/config.mk
RESULTS       := $(WORK)/results/ihp-sg13g2/fsa/base
LOGS          := $(WORK)/logs/ihp-sg13g2/fsa/base
VIEWS         := $(WORK)/views

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(DESIGN_CONFIG) \
	WORK_HOME=$(WORK) NUM_CORES=$(NUM_CORES)

# Inputs of each stage that ORFS does not track
RTL             = $(or $(VERILOG_FILES),$(wildcard rtl/*.v))
SETUP           = flow/fsa/config.mk
FLOORPLAN_FILES = flow/fsa/outline.tcl flow/fsa/floorplan_scan.tcl flow/fsa/scan_swap.tcl flow/fsa/floorplan.tcl \
	flow/fsa/pins.tcl flow/fsa/tapcell.tcl flow/fsa/pdn.tcl flow/fsa/parasitics.tcl flow/lib/tracks.tcl flow/lib/fastroute.tcl
PLACE_FILES     = flow/fsa/pins.tcl flow/fsa/macro_nets.tcl flow/fsa/scan_stitch.tcl flow/fsa/resize.tcl flow/fsa/place.tcl
CTS_FILES       = flow/fsa/clock_trunk.tcl flow/fsa/clock_repair.tcl flow/fsa/clock_schedule.tcl flow/fsa/clock_offsets.tcl
ECO_FILES       = flow/fsa/eco_common.tcl flow/fsa/eco_trim.tcl flow/fsa/eco_clock.tcl flow/fsa/eco.tcl \
	flow/fsa/eco_fix.tcl
DIODE_FILES     = flow/fsa/eco_common.tcl flow/fsa/macro_diodes.tcl flow/fsa/diodes.tcl

.PHONY: all test synth floorplan place check-place report-place cts route eco final gds views check-views check-clock check-netlist check-margins check-ends antenna eco1-antenna schedule picture signoff signoff-start signoff-eco1 model scan clean

all: place signoff views model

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

# Trim the clock, repair timing, then trim and repair what is left, each
# against the extracted block
$(RESULTS)/5_6_fix.odb: $(RESULTS)/5_3_fillcell.odb $(ECO_FILES)
	rm -f $(RESULTS)/5_4_clock.odb $(RESULTS)/5_5_eco.odb $(RESULTS)/5_6_fix.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/eco_clock.tcl RUN_LOG_NAME_STEM=5_4_clock
	test -f $(RESULTS)/5_4_clock.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/eco.tcl RUN_LOG_NAME_STEM=5_5_eco
	test -f $(RESULTS)/5_5_eco.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/eco_fix.tcl RUN_LOG_NAME_STEM=5_6_fix
	test -f $(RESULTS)/5_6_fix.odb

# Put antenna diodes at the macros last, routing only their nets
$(RESULTS)/5_7_diodes.odb: $(RESULTS)/5_6_fix.odb $(DIODE_FILES)
	rm -f $(RESULTS)/5_7_diodes.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/diodes.tcl RUN_LOG_NAME_STEM=5_7_diodes
	test -f $(RESULTS)/5_7_diodes.odb

# Buffer the macro inputs that the new routes left slow, twice, since the
# first round's routes can move a kept net
$(RESULTS)/5_8_sharp.odb: $(RESULTS)/5_7_diodes.odb flow/fsa/diodes_fix.tcl
	rm -f $(RESULTS)/5_8_sharp.odb
	FSA_SHARP_FROM=5_7_diodes FSA_SHARP_TO=5_8_sharp FSA_SHARP_NAME=sharp \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/diodes_fix.tcl RUN_LOG_NAME_STEM=5_8_sharp
	test -f $(RESULTS)/5_8_sharp.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_8_sharp.odb
	rm -f $(RESULTS)/5_9_sharp.odb
	FSA_SHARP_FROM=5_8_sharp FSA_SHARP_TO=5_9_sharp FSA_SHARP_NAME=sharp2 \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/diodes_fix.tcl RUN_LOG_NAME_STEM=5_9_sharp
	test -f $(RESULTS)/5_9_sharp.odb
	cp $(RESULTS)/5_9_sharp.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_9_sharp.sdc $(RESULTS)/5_route.sdc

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
# Each timing model is written in a session of its own, because with several
# corners loaded the fast view gets the slow corner's clock-to-output. The
# corner SPEFs scale the nominal extraction's capacitance, as sign-off does.
# The views follow make signoff, whose clock check writes the skew schedule
# with its realized offsets. Each SDC view is the mode's constraints as
# sign-off reads them at one corner, written without the sign-off helper.
# Since release 1.2 the views come from the functional change's database.
VIEW_RESULTS = $(ECO1_RESULTS)
VIEW_WORK    = $(ECO1_WORK)
VIEW_ORFS    = $(ECO1)
VIEW_SDC     = $(ECO1_SDC)

views: eco1-gds
	test -f $(VIEW_WORK)/clock_schedule.tsv || { echo "views: no $(VIEW_WORK)/clock_schedule.tsv, run make signoff first"; exit 1; }
	test $(VIEW_WORK)/clock_schedule.tsv -nt $(VIEW_RESULTS)/6_final.odb || \
	  { echo "views: $(VIEW_WORK)/clock_schedule.tsv is older than 6_final.odb, run make signoff again"; exit 1; }
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(VIEW_RESULTS)/6_final.gds $(VIEWS)/fsa.gds
	cp $(VIEW_RESULTS)/6_final.spef $(VIEWS)/fsa_typ.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 1.12 PF/' $(VIEW_RESULTS)/6_final.spef > $(VIEWS)/fsa_slow.spef
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT 0.88 PF/' $(VIEW_RESULTS)/6_final.spef > $(VIEWS)/fsa_fast.spef
	grep -q '^\*C_UNIT 1.12 PF$$' $(VIEWS)/fsa_slow.spef
	grep -q '^\*C_UNIT 0.88 PF$$' $(VIEWS)/fsa_fast.spef
	$(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/abstract.tcl RUN_LOG_NAME_STEM=views_abstract FSA_VIEWS=$(VIEWS)
	for corner in slow fast typ; do \
	  $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/timing_model.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner FSA_MODE=func FSA_VIEWS=$(VIEWS) || exit 1; \
	done
	for corner in slow fast; do \
	  $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/timing_model.tcl RUN_LOG_NAME_STEM=views_shift_$$corner \
	    CORNERS=$$corner FSA_MODE=shift FSA_VIEWS=$(VIEWS) || exit 1; \
	done
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(VIEW_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/fsa/view_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$${mode}_$$corner \
	      CORNERS=$$corner FSA_MODE=$$mode FSA_VIEWS=$(VIEWS) || exit 1; \
	  done; \
	done
	cp $(VIEW_SDC)/func.sdc $(VIEW_SDC)/shift.sdc $(VIEWS)/
	cp $(VIEW_RESULTS)/scan_chains.txt $(VIEWS)/fsa_scan_chains.txt
	cp $(VIEW_WORK)/clock_schedule.tsv $(VIEWS)/fsa_clock_schedule.tsv
	cd $(VIEWS) && ls fsa.lef fsa.v fsa_physical.v fsa_slow.lib fsa_slow_min.lib fsa_fast.lib fsa_fast_min.lib \
	  fsa_typ.lib fsa_typ_min.lib fsa_shift_slow.lib fsa_shift_slow_min.lib fsa_shift_fast.lib fsa_shift_fast_min.lib \
	  fsa_func_slow.sdc fsa_func_fast.sdc fsa_shift_slow.sdc fsa_shift_fast.sdc

# Read each view back, and fail at the end if any failed
# The Liberty check compares each model with flat timing of the same mode and
# corner, so flat_ports.tcl runs ahead of it.
check-views:
	export FSA_SDC_DIR=$(CURDIR)/$(VIEW_SDC); \
	status=0; \
	FSA_RESULTS=$(VIEW_RESULTS) FSA_VIEWS=$(VIEWS) openroad -exit -no_splash -no_init -threads $(NUM_CORES) \
	  tests/views/lef.tcl || status=1; \
	for corner in slow fast typ; do \
	  for netlist in fsa.v fsa_physical.v; do \
	    FSA_VIEWS=$(VIEWS) FSA_CORNER=$$corner FSA_NETLIST=$(VIEWS)/$$netlist \
	      openroad -exit -no_splash -no_init -threads $(NUM_CORES) tests/views/netlist.tcl || status=1; \
	  done; \
	done; \
	for model in func_slow func_fast func_typ shift_slow shift_fast; do \
	  mode=$${model%_*}; corner=$${model#*_}; \
	  FSA_VIEWS=$(VIEWS) FSA_MODE=$$mode FSA_CORNER=$$corner \
	    sta -exit -no_splash -threads $(NUM_CORES) tests/views/flat_ports.tcl || status=1; \
	  FSA_VIEWS=$(VIEWS) FSA_MODE=$$mode FSA_CORNER=$$corner \
	    sta -exit -no_splash -threads $(NUM_CORES) tests/views/liberty.tcl || status=1; \
	done; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FSA_RESULTS=$(VIEW_RESULTS) FSA_VIEWS=$(VIEWS) FSA_MODE=$$mode FSA_CORNER=$$corner FSA_SDC_SESSION=original \
	      openroad -exit -no_splash -no_init -threads $(NUM_CORES) tests/views/sdc.tcl || status=1; \
	    FSA_VIEWS=$(VIEWS) FSA_MODE=$$mode FSA_CORNER=$$corner \
	      sta -exit -no_splash -threads $(NUM_CORES) tests/views/sdc.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# Check insertion delay, skew, the offsets and the hold-buffer share
# The clock is timed on sign-off's extraction at both corners, so the sign-off
# must have run on this database first. The schedule with its realized offsets
# goes to clock_schedule.tsv. Each check takes the results folder, the
# sign-off folder and the work folder, so that it serves the start database
# and the functional change alike.
define check_clock
	status=0; \
	FLOW_HOME=$(FLOW_HOME) FSA_ODB=$(1)/6_final.odb \
	  FSA_SPEF=$(2)/parasitics/slow_1p08V_125C.spef \
	  FSA_SPEF_FAST=$(2)/parasitics/fast_1p32V_m40C.spef \
	  FSA_TABLE=$(3)/clock_schedule.tsv openroad -exit -no_splash tests/clock/latency.tcl || status=1; \
	FSA_ODB=$(1)/6_final.odb openroad -exit -no_splash tests/clock/hold_share.tcl || status=1; \
	exit $$status
endef

# Check every macro input at 90% of its transition limit at each corner, on
# sign-off's extraction
define check_margins
	status=0; \
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  FSA_ODB=$(1)/6_final.odb FSA_CORNER=$${corner%%_*} \
	    FSA_SPEF=$(2)/parasitics/$$corner.spef \
	    openroad -exit -no_splash tests/margins/macro_slew.tcl || status=1; \
	done; \
	exit $$status
endef

# Check the routed netlist: four-state reset, scan shift, shift-mode hold
# on the crossing flops' chains at the fast corner, and in_tready at a core
# reset. The fourth argument is the folder that holds the tests.
define check_netlist
	status=0; \
	XCHECK_RTL=$(1)/6_final.v XCHECK_WORK=$(3)/xcheck bash $(4)/xcheck/run.sh || status=1; \
	RESULTS=$(1) SCAN_WORK=$(3)/scan_sim bash tests/scan/run.sh $(1)/6_final.v || status=1; \
	FSA_ODB=$(1)/6_final.odb \
	  FSA_SPEF_FAST=$(2)/parasitics/fast_1p32V_m40C.spef \
	  openroad -exit -no_splash tests/scan/shift_hold.tcl || status=1; \
	TREADY_WORK=$(3)/tready bash $(4)/tready/run.sh $(1)/6_final.v || status=1; \
	exit $$status
endef

check-clock: final
	$(call check_clock,$(RESULTS),$(CURDIR)/build/signoff/fsa,$(WORK))

# Copy the realized schedule into doc/ and write its table for clock_schedule.rst
schedule:
	cp $(ECO1_WORK)/clock_schedule.tsv doc/clock_schedule.tsv
	python3 tests/clock/schedule_rst.py doc/clock_schedule.tsv doc/clock_schedule_table.rst

# Draw the routed layout
picture: gds
	FSA_GDS=$(RESULTS)/6_final.gds FSA_PNG=$(WORK)/routed.png klayout -zz -r flow/lib/routed_picture.py

# Run every check on the start database and on the functional change, and
# fail at the end if any failed
# The start database is judged while the change is built on it, so each
# sign-off takes SIGNOFF_CORES, and the flow stages keep one make job each.
signoff:
	$(MAKE) --no-print-directory -j2 -k signoff-start signoff-eco1

signoff-start: gds
	status=0; \
	mkdir -p $(WORK)/antenna; \
	$(MAKE) --no-print-directory antenna > $(WORK)/antenna/base.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/fsa.toml || status=1; \
	openroad -exit -no_splash tests/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory check-clock || status=1; \
	$(MAKE) --no-print-directory check-netlist || status=1; \
	$(MAKE) --no-print-directory check-margins || status=1; \
	$(MAKE) --no-print-directory check-ends || status=1; \
	wait $$antenna || status=1; \
	cat $(WORK)/antenna/base.log; \
	exit $$status

signoff-eco1: eco1-gds eco-sources
	status=0; \
	mkdir -p $(WORK)/antenna; \
	$(MAKE) --no-print-directory eco1-antenna > $(WORK)/antenna/eco1.log 2>&1 & antenna=$$!; \
	$(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/fsa_eco1.toml || status=1; \
	FSA_RESULTS=$(ECO1_RESULTS) FSA_PLACED_ODB=$(ECO1_RESULTS)/6_final.odb \
	  openroad -exit -no_splash tests/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory eco1-checks || status=1; \
	wait $$antenna || status=1; \
	cat $(WORK)/antenna/eco1.log; \
	exit $$status

# Check the antenna ratios on the GDS, with the macros' own wires and gates
# check_antennas and the kit's deck both count a diode that only a higher
# metal joins, so each database is read again by a strict copy of the deck.
antenna: gds
	bash tests/antenna/run.sh $(RESULTS)/6_final.gds fsa $(WORK)/antenna/base

eco1-antenna: eco1-gds
	bash tests/antenna/run.sh $(ECO1_RESULTS)/6_final.gds fsa $(WORK)/antenna/eco1

check-margins: final
	$(call check_margins,$(RESULTS),$(CURDIR)/build/signoff/fsa)

# Check that every constrained path ends at a register, a clock gate, a macro
# or an output port, in both modes. The first argument is the results folder,
# the second the folder that holds the constraints.
define check_ends
	status=0; \
	for mode in func shift; do \
	  FSA_ODB=$(1)/6_final.odb FSA_SDC=$(2)/$$mode.sdc FSA_MODE=$$mode \
	    openroad -exit -no_splash tests/sdc/path_ends.tcl || status=1; \
	done; \
	exit $$status
endef

check-ends: final
	$(call check_ends,$(RESULTS),$(CURDIR)/flow/fsa)

check-netlist: final
	$(call check_netlist,$(RESULTS),$(CURDIR)/build/signoff/fsa,$(WORK),tests)

# Functional change 1
# The change is a patch in eco/ that is applied to a copy of the sources. The
# start database is the routed block above, and the change is made on it by
# a scripted stage, so that no start cell moves.
ECO1_SRC      := build/eco1/src
ECO1_RESULTS  := $(WORK)/results/ihp-sg13g2/fsa/eco1
ECO1_LOGS     := $(WORK)/logs/ihp-sg13g2/fsa/eco1
ECO1_WORK     := $(WORK)/eco1
ECO1_PATCHES  := $(wildcard eco/*.patch)
ECO1_FILES    := flow/fsa/eco_common.tcl flow/fsa/eco_trim.tcl flow/fsa/eco1_edit.tcl flow/fsa/eco1.tcl flow/fsa/eco1_fix.tcl \
  flow/fsa/macro_diodes.tcl
ECO1_SDC      := $(ECO1_SRC)/flow/fsa
ECO1 = $(ORFS) FLOW_VARIANT=eco1 VERILOG_FILES="$(sort $(wildcard $(CURDIR)/$(ECO1_SRC)/rtl/*.v))" \
  SDC_FILE=$(CURDIR)/$(ECO1_SDC)/func.sdc FSA_FUNC_SDC=$(CURDIR)/$(ECO1_SDC)/func.sdc \
  FSA_SHIFT_SDC=$(CURDIR)/$(ECO1_SDC)/shift.sdc

.PHONY: eco-sources eco1-synth eco1 eco1-final eco1-gds eco1-checks eco1-picture cross-clock clock-pins

eco-sources: $(ECO1_SRC)/applied

# Copy the sources and apply the patches
$(ECO1_SRC)/applied: $(ECO1_PATCHES) $(wildcard rtl/*.v tb/*) $(shell find tests -type f) flow/fsa/func.sdc flow/fsa/shift.sdc
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SDC)
	cp -r rtl tb tests $(ECO1_SRC)/
	cp flow/fsa/func.sdc flow/fsa/shift.sdc $(ECO1_SDC)/
	for patch in $(ECO1_PATCHES); do \
	  echo "eco-sources: $$patch"; \
	  patch -p1 -s -d $(ECO1_SRC) < $$patch || exit 1; \
	done
	touch $@

eco1-synth: $(ECO1_RESULTS)/1_2_yosys.v

# Synthesize the patched RTL, for the cones of the change and for equivalence
# Only the RTL and its patch feed synthesis, so that a change of the
# testbench or the tests applies the sources again without a new ECO.
# The patched sources are an order-only prerequisite, since make expands the
# file list of the recipe before its first line runs.
$(ECO1_RESULTS)/1_2_yosys.v: eco/rtl.patch $(RTL) $(SETUP) | $(ECO1_SRC)/applied
	$(ECO1) clean_synth
	$(ECO1) synth
	test -f $@

eco1: $(ECO1_RESULTS)/5_route.odb

# Make the change on the routed block, then repair what it left over, each
# session routing only the nets that it touched
# The change is timed from the start with its own constraints.
$(ECO1_RESULTS)/5_route.odb: $(RESULTS)/6_final.odb $(ECO1_RESULTS)/1_2_yosys.v $(ECO1_FILES) eco/sdc.patch flow/fsa/func.sdc | $(ECO1_SRC)/applied
	rm -f $(ECO1_RESULTS)/5_7_eco1.odb $(ECO1_RESULTS)/5_8_fix.odb
	cp $(RESULTS)/6_final.odb $(ECO1_RESULTS)/5_7_start.odb
	cp $(ECO1_SDC)/func.sdc $(ECO1_RESULTS)/5_7_start.sdc
	cp $(RESULTS)/scan_chains.txt $(ECO1_RESULTS)/5_7_start_scan_chains.txt
	$(ECO1) run RUN_SCRIPT=$(CURDIR)/flow/fsa/eco1.tcl RUN_LOG_NAME_STEM=5_7_eco1
	test -f $(ECO1_RESULTS)/5_7_eco1.odb
	$(ECO1) run RUN_SCRIPT=$(CURDIR)/flow/fsa/eco1_fix.tcl RUN_LOG_NAME_STEM=5_8_fix
	test -f $(ECO1_RESULTS)/5_8_fix.odb
	cp $(ECO1_RESULTS)/5_8_fix.odb $(ECO1_RESULTS)/5_route.odb
	cp $(ECO1_RESULTS)/5_8_fix.sdc $(ECO1_RESULTS)/5_route.sdc

eco1-final: $(ECO1_RESULTS)/6_final.odb

$(ECO1_RESULTS)/6_final.odb: $(ECO1_RESULTS)/5_route.odb
	$(ECO1) clean_finish
	$(ECO1) do-finish

eco1-gds: $(ECO1_RESULTS)/6_final.gds

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_final.odb
	$(ECO1) do-gds

# Run the project's checks on the changed database, after its sign-off
# The netlist checks take the patched tests, which know the new reset order.
eco1-checks: eco1-final
	mkdir -p $(ECO1_WORK)
	export FSA_FUNC_SDC=$(CURDIR)/$(ECO1_SDC)/func.sdc FSA_SHIFT_SDC=$(CURDIR)/$(ECO1_SDC)/shift.sdc; \
	status=0; \
	( $(call check_clock,$(ECO1_RESULTS),$(CURDIR)/build/signoff/fsa_eco1,$(ECO1_WORK)) ) || status=1; \
	( $(call check_netlist,$(ECO1_RESULTS),$(CURDIR)/build/signoff/fsa_eco1,$(ECO1_WORK),$(ECO1_SRC)/tests) ) || status=1; \
	( $(call check_margins,$(ECO1_RESULTS),$(CURDIR)/build/signoff/fsa_eco1) ) || status=1; \
	( $(call check_ends,$(ECO1_RESULTS),$(CURDIR)/$(ECO1_SDC)) ) || status=1; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  FSA_ODB=$(ECO1_RESULTS)/6_final.odb FSA_CORNER=$${corner%%_*} \
	    FSA_SPEF=$(CURDIR)/build/signoff/fsa_eco1/parasitics/$$corner.spef \
	    openroad -exit -no_splash tests/eco/clear_arcs.tcl || status=1; \
	done; \
	FSA_RESULTS=$(ECO1_RESULTS) FSA_CORNER=slow \
	  FSA_SPEF=$(CURDIR)/build/signoff/fsa_eco1/parasitics/slow_1p08V_125C.spef \
	  sta -exit -no_splash tests/eco/tready_window.tcl || status=1; \
	bash eco/formal/run.sh $(ECO1_SRC)/rtl || status=1; \
	exit $$status

# Report the worst paths between clk_cfg and clk_core each way on the ECO
# database, setup at slow and hold at fast, on sign-off's extraction
cross-clock: eco1-final
	status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  FSA_ODB=$(ECO1_RESULTS)/6_final.odb FSA_CORNER=$${corner%%_*} \
	    FSA_SPEF=$(CURDIR)/build/signoff/fsa_eco1/parasitics/$$corner.spef \
	    FSA_FUNC_SDC=$(CURDIR)/$(ECO1_SDC)/func.sdc \
	    openroad -exit -no_splash flow/lib/cross_clock.tcl || status=1; \
	done; \
	exit $$status

# Report each clock pin's first cell, load and transition on the ECO
# database at slow and fast, for the integration notes
clock-pins: eco1-final
	status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  FSA_ODB=$(ECO1_RESULTS)/6_final.odb FSA_CORNER=$${corner%%_*} \
	    FSA_SPEF=$(CURDIR)/build/signoff/fsa_eco1/parasitics/$$corner.spef \
	    FSA_FUNC_SDC=$(CURDIR)/$(ECO1_SDC)/func.sdc \
	    openroad -exit -no_splash flow/lib/clock_pins.tcl || status=1; \
	done; \
	exit $$status

eco1-picture: eco1-gds
	FSA_GDS=$(ECO1_RESULTS)/6_final.gds FSA_PNG=$(ECO1_WORK)/routed.png klayout -zz -r flow/lib/routed_picture.py

# Run the testbench and the four-state reset check
test:
	bash tb/run.sh
	bash tests/xcheck/run.sh
	bash tests/afifo/run.sh
	bash tests/antenna/selftest.sh

# Shift a pattern through every scan chain of the newest netlist
scan:
	RESULTS=$(RESULTS) bash tests/scan/run.sh

model:
	bash model/murphi/run.sh

clean:
	rm -rf $(WORK)
