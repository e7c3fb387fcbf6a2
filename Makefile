SHELL = /bin/bash
.DELETE_ON_ERROR:

FLOW_BUILD = build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/fiddlehead_bmp/base
OPENROAD_RUN = openroad -no_splash -no_init -threads 8 -exit
SIGNOFF_CONFIG = signoff/fiddlehead_bmp.toml

include flow/config.mk
include signoff/checks/checks.mk

# An empty FLOW_BUILD would put the stages' files at the root of the file system.
ifeq ($(strip $(FLOW_BUILD)),)
$(error FLOW_BUILD is empty)
endif

.PHONY: all synth floorplan pdn scan place cts route eco final check-floorplan early function model ci FORCE
all: place

# STAGE INPUTS
# A stage is redone when the content of its inputs changes, not their dates, so a fresh checkout
# over a kept build folder redoes nothing. Each list's digest is rewritten only when it differs.
define digest
	@mkdir -p $(dir $@)
	@cat $(filter-out FORCE,$^) | sha1sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

$(FLOW_BUILD)/synth.inputs: $(VERILOG_FILES) flow/config.mk constraints/fiddlehead_bmp.func.sdc FORCE
	$(digest)
$(FLOW_BUILD)/floorplan.inputs: flow/floorplan.tcl flow/libraries.tcl FORCE
	$(digest)
$(FLOW_BUILD)/pdn.inputs: flow/pdn.tcl FORCE
	$(digest)
$(FLOW_BUILD)/scan.inputs: flow/scan.tcl FORCE
	$(digest)
$(FLOW_BUILD)/place.inputs: flow/place.tcl flow/spares.tcl flow/stitch.tcl flow/libraries.tcl flow/picture.tcl constraints/fiddlehead_bmp.func.sdc FORCE
	$(digest)
$(FLOW_BUILD)/cts.inputs: flow/cts.tcl flow/offsets.tcl flow/clock_trim.tcl flow/restitch.tcl flow/reports.tcl flow/clock_slew.tcl flow/libraries.tcl constraints/fiddlehead_bmp.func.sdc FORCE
	$(digest)
$(FLOW_BUILD)/route.inputs: flow/route.tcl flow/reports.tcl flow/clock_slew.tcl flow/libraries.tcl constraints/fiddlehead_bmp.func.sdc FORCE
	$(digest)
# ECO_REPAIR=0 skips the ECO's repairs; the setting counts as an input of the stage.
ECO_REPAIR ?= 1
export ECO_REPAIR
$(FLOW_BUILD)/eco.inputs: flow/eco.tcl flow/eco_route.tcl flow/extract.tcl flow/timing_view.tcl flow/clock_tree_slew.tcl flow/offset_mend.tcl \
  signoff/checks/session.tcl flow/reports.tcl flow/libraries.tcl flow/keep_places.tcl \
  constraints/fiddlehead_bmp.func.sdc constraints/fiddlehead_bmp.shift.sdc FORCE
	@mkdir -p $(dir $@)
	@(echo "ECO_REPAIR=$(ECO_REPAIR)"; cat $(filter-out FORCE,$^)) | sha1sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
$(FLOW_BUILD)/final.inputs: flow/final.tcl flow/libraries.tcl FORCE
	$(digest)

# SYNTHESIS

$(FLOW_BUILD)/synth.v: $(FLOW_BUILD)/synth.inputs
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	$(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(abspath flow/config.mk) WORK_HOME=$(abspath $(FLOW_BUILD)) \
	  DONT_USE_CELLS="$(SCAN_DONT_USE_CELLS)" NUM_CORES=8 synth
	cp $(FLOW_RESULTS)/1_2_yosys.v $@

synth: $(FLOW_BUILD)/synth.v

# OWN STAGES

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/synth.v $(FLOW_BUILD)/floorplan.inputs
	$(OPENROAD_RUN) flow/floorplan.tcl 2>&1 | tee $(FLOW_BUILD)/floorplan.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_BUILD)/pdn.odb: $(FLOW_BUILD)/floorplan.odb $(FLOW_BUILD)/pdn.inputs
	$(OPENROAD_RUN) flow/pdn.tcl 2>&1 | tee $(FLOW_BUILD)/pdn.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_BUILD)/scan.odb: $(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/scan.inputs
	$(OPENROAD_RUN) flow/scan.tcl 2>&1 | tee $(FLOW_BUILD)/scan.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_BUILD)/place.odb: $(FLOW_BUILD)/scan.odb $(FLOW_BUILD)/place.inputs
	$(OPENROAD_RUN) flow/place.tcl 2>&1 | tee $(FLOW_BUILD)/place.log; test $${PIPESTATUS[0]} -eq 0

# The stages from the clock tree on read and write the folder named by FLOW_BUILD.
$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/place.odb $(FLOW_BUILD)/cts.inputs
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) flow/cts.tcl 2>&1 | tee $(FLOW_BUILD)/cts.log; test $${PIPESTATUS[0]} -eq 0
	for corner in slow typ fast; do SLEW_CORNER=$$corner SLEW_DATABASE=$@ $(OPENROAD_RUN) flow/clock_slew.tcl || exit 1; done 2>&1 \
	  | tee $(FLOW_BUILD)/cts_slew.log; test $${PIPESTATUS[0]} -eq 0

$(FLOW_BUILD)/route.odb: $(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/route.inputs
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) flow/route.tcl 2>&1 | tee $(FLOW_BUILD)/route.log; test $${PIPESTATUS[0]} -eq 0
	for corner in slow typ fast; do SLEW_CORNER=$$corner SLEW_DATABASE=$@ SLEW_SPEF=$(FLOW_BUILD)/route.spef \
	  $(OPENROAD_RUN) flow/clock_slew.tcl || exit 1; done 2>&1 | tee $(FLOW_BUILD)/route_slew.log; test $${PIPESTATUS[0]} -eq 0

# The ECO repairs what the extracted parasitics of the routed database still miss.
$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/route.odb $(FLOW_BUILD)/eco.inputs
	FLOW_BUILD=$(FLOW_BUILD) ECO_OFFSETS=$(FLOW_BUILD)/offsets.planned $(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(FLOW_BUILD)/eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

# A second round runs the same script on the first round's database, in a folder of its own. A
# round times its new nets without wires until they are routed, so its views after it can still
# miss: in R39 the first round's clock buffer left hold at -0.4 ps at FF. The second round leaves
# the clock tree as it is (ECO_TREE=0), so that what it adds is timed on the tree's wires. A round
# with nothing to repair passes its database on unchanged.
ECO_2 = $(FLOW_BUILD)/eco_2
$(ECO_2)/eco.odb: $(FLOW_BUILD)/eco.odb $(FLOW_BUILD)/eco.inputs
	mkdir -p $(ECO_2)
	cp $(FLOW_BUILD)/eco.odb $(ECO_2)/route.odb
	FLOW_BUILD=$(ECO_2) ECO_OFFSETS=$(FLOW_BUILD)/offsets.planned ECO_TREE=0 $(OPENROAD_RUN) flow/eco.tcl 2>&1 | tee $(ECO_2)/eco.log; \
	  test $${PIPESTATUS[0]} -eq 0

$(FLOW_BUILD)/final.gds: $(ECO_2)/eco.odb $(FLOW_BUILD)/final.inputs
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) flow/final.tcl 2>&1 | tee $(FLOW_BUILD)/final.log; test $${PIPESTATUS[0]} -eq 0

floorplan: $(FLOW_BUILD)/floorplan.odb
pdn: $(FLOW_BUILD)/pdn.odb
scan: $(FLOW_BUILD)/scan.odb
place: $(FLOW_BUILD)/place.odb
cts: $(FLOW_BUILD)/cts.odb
route: $(FLOW_BUILD)/route.odb
eco: $(ECO_2)/eco.odb
final: $(FLOW_BUILD)/final.gds

# CHECKS

check-floorplan: $(FLOW_BUILD)/place.odb
	$(OPENROAD_RUN) flow/check_floorplan.tcl

early: $(FLOW_BUILD)/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/place.odb --out build/signoff/early

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function

model:
	python3 -m pytest -q tests

# SOURCE LOOP LATENCY
# The unit bench needs the kit's clock-gate model, since the mapper's port register is gated.
LATENCY_BUILD = build/latency
LATENCY_FILES = rtl/source_member.v rtl/reset_sync.v rtl/mrx_input.v rtl/src_fifo.v rtl/sync_bit.v \
                rtl/src_rate_loop.v rtl/nco48.v rtl/odu_mapper.v rtl/clock_gate.v rtl/sram_2p_64x64.v \
                rtl/models/fakeregfile_64x64.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: latency
latency:
	mkdir -p $(LATENCY_BUILD)
	iverilog -g2012 -Wno-timescale -s src_loop_latency_tb -o $(LATENCY_BUILD)/src_loop_latency.vvp \
	  tb/src_loop_latency_tb.sv $(LATENCY_FILES)
	vvp -n $(LATENCY_BUILD)/src_loop_latency.vvp | tee $(LATENCY_BUILD)/src_loop_latency.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^PASS' $(LATENCY_BUILD)/src_loop_latency.log
	! grep -q '^FAIL' $(LATENCY_BUILD)/src_loop_latency.log

# THREE-MEMBER BLOCK
# The bench sets no parameter of the design, so the three-member top runs on a copy of the RTL
# whose MEMBERS default is 3.
THREE_BUILD = build/three
THREE_FILES = $(filter-out %/rtl/fiddlehead_bmp.v,$(VERILOG_FILES)) rtl/models/fakeregfile_64x64.v rtl/models/fakeram7_256x256.v \
              $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: three-members
three-members:
	rm -rf $(THREE_BUILD)
	mkdir -p $(THREE_BUILD)
	sed 's/^  parameter MEMBERS = 4$$/  parameter MEMBERS = 3/' rtl/fiddlehead_bmp.v > $(THREE_BUILD)/fiddlehead_bmp.v
	grep -q '^  parameter MEMBERS = 3$$' $(THREE_BUILD)/fiddlehead_bmp.v
	verilator --binary -j 4 --timing -Wno-fatal --top-module fiddlehead_bmp_three_tb -Mdir $(THREE_BUILD)/obj -o bench \
	  --x-assign unique --x-initial unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  tb/fiddlehead_bmp_tb.sv tb/fiddlehead_bmp_three_tb.sv $(THREE_BUILD)/fiddlehead_bmp.v $(THREE_FILES) \
	  > $(THREE_BUILD)/build.log 2>&1 || (tail -20 $(THREE_BUILD)/build.log; exit 1)
	$(THREE_BUILD)/obj/bench +test=three_members +seed=1 | tee $(THREE_BUILD)/three_members.log; test $${PIPESTATUS[0]} -eq 0
	grep -q '^BENCH PASS' $(THREE_BUILD)/three_members.log

# The order puts the quick checks first; each one stops the run when it fails.
ci:
	$(MAKE) model
	$(MAKE) latency
	$(MAKE) three-members
	$(MAKE) function
	$(MAKE) place
	$(MAKE) check-floorplan
	$(MAKE) check-spare-faults
	$(MAKE) check-used-spare-faults
	$(MAKE) early
	@echo "ci: 9 passed, 0 failed"

# HAND-OFF VIEWS

# One session for each corner and mode, each with that corner's libraries alone. The functional
# session of a corner extracts the corner's SPEF, which its shift session reads, and the slow
# functional session also writes the LEF, the netlist and the GDS. With make -j2 the two corners
# run side by side.
HANDOFF_DIR ?= build/handoff

# $(1) is the build folder of the database and $(2) the folder of its views.
define handoff_rules
$(2)/fiddlehead_bmp_%_func.lib: $(1)/final.gds flow/handoff.tcl flow/libraries.tcl constraints/fiddlehead_bmp.func.sdc
	mkdir -p $(2)
	HANDOFF_CORNER=$$* HANDOFF_MODE=func FLOW_BUILD=$(1) HANDOFF_DIR=$(2) $$(OPENROAD_RUN) flow/handoff.tcl 2>&1 \
	  | tee $(2)/$$*_func.log; test $$$${PIPESTATUS[0]} -eq 0

$(2)/fiddlehead_bmp_%_shift.lib: $(2)/fiddlehead_bmp_%_func.lib constraints/fiddlehead_bmp.shift.sdc
	HANDOFF_CORNER=$$* HANDOFF_MODE=shift FLOW_BUILD=$(1) HANDOFF_DIR=$(2) $$(OPENROAD_RUN) flow/handoff.tcl 2>&1 \
	  | tee $(2)/$$*_shift.log; test $$$${PIPESTATUS[0]} -eq 0

$(2)/pins.rst: $(1)/final.gds flow/pin_table.tcl
	mkdir -p $(2)
	PIN_DATABASE=$(1)/final.odb PIN_TABLE=$$@ PIN_TABLE_MODE=write $$(OPENROAD_RUN) flow/pin_table.tcl
endef
$(eval $(call handoff_rules,$(FLOW_BUILD),$(HANDOFF_DIR)))

HANDOFF_VIEWS = $(foreach corner,slow fast,$(foreach mode,func shift,$(HANDOFF_DIR)/fiddlehead_bmp_$(corner)_$(mode).lib))

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_DIR)/pins.rst

# SIGN-OFF
# The signoff verdict and the own checks are both printed, and the target fails if either fails.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv, for a run of record.
# A recipe line that names $(MAKE) runs even under make -n, so the own checks are called through
# a variable, and make -n signoff only prints.
SIGNOFF_FLAGS ?=
OWN_CHECKS_RUN = $(MAKE) --no-print-directory own-checks

.PHONY: signoff
signoff: handoff
	mkdir -p build/signoff
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/fiddlehead_bmp; verdict=$$?; \
	$(OWN_CHECKS_RUN); checks=$$?; \
	echo "signoff exit $$verdict, own checks exit $$checks"; \
	test "$$verdict $$checks" = "0 0"

# IR FEED POINTS
# The chip's bumps, landed on the block's M9 straps, for the IR analysis. The file is generated
# and committed; it changes only with the floorplan or the power grid.
.PHONY: power-sources
power-sources: $(FLOW_BUILD)/pdn.odb
	FLOW_BUILD=$(FLOW_BUILD) $(OPENROAD_RUN) flow/power_sources.tcl

# PICTURES
# doc/images/routed.png, the routing metals of the GDS drawn by KLayout's Python module, and
# doc/images/overview.png, the routed database's cells coloured by unit with the macros and pin
# groups, dumped by OpenROAD and drawn by ImageMagick. Both are reduced to a small palette.
PYTHON_EXE ?= python3
.PHONY: picture
picture: $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/final.odb
	$(PYTHON_EXE) flow/routed_picture.py $(FLOW_BUILD)/final.gds $(FLOW_BUILD)/routed.png
	convert $(FLOW_BUILD)/routed.png -resize 50% -depth 8 -colors 64 \
	  -set comment "Generated by flow/routed_picture.py (make picture)" -define png:exclude-chunks=date,time \
	  PNG8:doc/images/routed.png
	PICTURE_DATABASE=$(FLOW_BUILD)/final.odb PICTURE_CELLS=$(FLOW_BUILD)/overview_cells.txt \
	  $(OPENROAD_RUN) flow/overview_picture.tcl
	$(PYTHON_EXE) flow/overview_picture.py $(FLOW_BUILD)/overview_cells.txt $(FLOW_BUILD)/overview.ppm \
	  $(FLOW_BUILD)/overview.mvg
	convert mvg:$(FLOW_BUILD)/overview.mvg -colors 32 \
	  -set comment "Generated by flow/overview_picture.py (make picture)" -define png:exclude-chunks=date,time \
	  PNG8:doc/images/overview.png
