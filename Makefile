SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
LEVELS := pos_port pos_top
FLOW_DIR := flow
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
PERIOD_NS := 7.2337
DESIGN_JSON_pos_port ?= designs/pos_port.json
DESIGN_JSON_pos_top ?= design.json
BLACKBOXES_pos_port :=
BLACKBOXES_pos_top := pos_port
# Post-route rounds: two in the eco stage, and at both levels a third (eco3) that first resizes registers.
# In r21 the top's second round left one path 17 ps short on its own extraction, from a size-1 flop
# that no round resizes, and a third round alone left it 3 ps short (r22). In r37 the partition's
# second round left setup at -0.007 ns on its own extraction; a third round on that database read
# +0.017 ns at the finish stage (r38).
# The top then takes a round in the shift mode (eco_shift), since its functional constraints make
# the paths into the partitions' scan inputs false: r30's top missed hold there by 0.019 ns at the
# fast corner in shift mode.
ECO_LAST_pos_port := eco3
ECO_LAST_pos_top := eco_shift

BLOCK_VIEWS_pos_port :=
BLOCK_VIEWS_pos_top := build/pos_port/final.lef build/pos_port/final_slow.lib build/pos_port/final_typ.lib \
	build/pos_port/final_fast.lib

KIT_VIEWS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist, \
	$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib $(KIT)/sg13g2_sram/lef/$(sram).lef)
TOOLS := build/flow/tools.txt
OPENROAD := openroad -exit -no_splash
# Thread count of each level's flow. Runs repeat exactly only at a fixed count; the signed-off
# runs used these. THREADS on the command line sets both.
THREADS_pos_port ?= $(or $(THREADS),8)
THREADS_pos_top ?= $(or $(THREADS),12)

.PHONY: FORCE
FORCE:

# A stage that fails leaves no output behind that would pass for a good one.
.DELETE_ON_ERROR:

# Two makes can check it at once (make signoff's second step), so each writes a file of its own
# first: with one shared name, r35's two makes removed each other's file and the top's failed.
$(TOOLS): FORCE
	@mkdir -p $(dir $@)
	@new=$@.$$$$; { yosys -V; openroad -version; } > $$new; \
	if cmp -s $$new $@; then rm -f $$new; else mv -f $$new $@; fi

# run STAGE LEVEL COMMAND: run a stage with its log and its run time under build/LEVEL
define run
	@echo "== $(2) $(1)"
	@start=$$(date +%s); \
	LEVEL=$(2) OUT_DIR=build/$(2) FLOW_DIR=$(FLOW_DIR) PERIOD_NS=$(PERIOD_NS) THREADS=$(THREADS_$(2)) \
	BLOCK_VIEWS="$(BLOCK_VIEWS_$(2))" $(3) > build/$(2)/$(1).log 2>&1 \
	|| { tail -n 30 build/$(2)/$(1).log; echo "$(2) $(1) failed, see build/$(2)/$(1).log"; exit 1; }; \
	echo "$$(( $$(date +%s) - start )) s" > build/$(2)/$(1).time; \
	echo "   $(2) $(1) took $$(cat build/$(2)/$(1).time)"
endef

# STAGES
# Each stage reruns only when the content of its inputs changes: flow/stamp.sh keeps their hash
# in build/LEVEL/STAGE.hash and touches it only when the hash moves.
define level_rules
$(1)_RTL = $$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$(DESIGN_JSON_$(1)))
$(1)_TOP = $$(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $$(DESIGN_JSON_$(1)))
$(1)_COMMON = $(FLOW_DIR)/kit.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/guide.tcl $(FLOW_DIR)/$(1)/settings.tcl constraints/$(1).func.sdc \
	$(KIT_VIEWS) $(BLOCK_VIEWS_$(1)) $(TOOLS)

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-$(1) place-$(1) check-floorplan-$(1)
synth-$(1): build/$(1)/synth.v
floorplan-$(1): build/$(1)/floorplan.odb
pdn-$(1): build/$(1)/pdn.odb
global-$(1): build/$(1)/global.odb
place-$(1): build/$(1)/place.odb

build/$(1)/synth.hash: FORCE $(TOOLS)
	@$(FLOW_DIR)/stamp.sh $$@ $$(DESIGN_JSON_$(1)) $$($(1)_RTL) $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script \
		$(KIT_VIEWS) $(TOOLS)
build/$(1)/synth.v: build/$(1)/synth.hash
	$$(call run,synth,$(1),TOP=$$($(1)_TOP) BLACKBOXES="$(BLACKBOXES_$(1))" RTL_FILES="$$($(1)_RTL)" yosys -c $(FLOW_DIR)/synth.tcl)

build/$(1)/floorplan.hash: FORCE build/$(1)/synth.v $(BLOCK_VIEWS_$(1))
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/synth.v $(FLOW_DIR)/$(1)/floorplan.tcl $$($(1)_COMMON)
build/$(1)/floorplan.odb: build/$(1)/floorplan.hash
	$$(call run,floorplan,$(1),$(OPENROAD) $(FLOW_DIR)/$(1)/floorplan.tcl)

build/$(1)/pdn.hash: FORCE build/$(1)/floorplan.odb $(BLOCK_VIEWS_$(1))
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/floorplan.odb $(FLOW_DIR)/$(1)/pdn.tcl $$(PDN_INPUTS_$(1)) $$($(1)_COMMON)
build/$(1)/pdn.odb: build/$(1)/pdn.hash
	$$(call run,pdn,$(1),$(OPENROAD) $(FLOW_DIR)/$(1)/pdn.tcl)

build/$(1)/global.hash: FORCE build/$(1)/pdn.odb $(BLOCK_VIEWS_$(1))
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/pdn.odb $(FLOW_DIR)/global.tcl $$($(1)_COMMON)
build/$(1)/global.odb: build/$(1)/global.hash
	$$(call run,global,$(1),$(OPENROAD) $(FLOW_DIR)/global.tcl)

build/$(1)/place.hash: FORCE build/$(1)/global.odb $(BLOCK_VIEWS_$(1))
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/global.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/spares.tcl $$($(1)_COMMON)
build/$(1)/place.odb: build/$(1)/place.hash
	$$(call run,place,$(1),$(OPENROAD) $(FLOW_DIR)/place.tcl)

check-floorplan-$(1): build/$(1)/place.odb
	openroad -python -exit $(FLOW_DIR)/check_floorplan.py --level $(1) --odb build/$(1)/place.odb \
		--settings $(FLOW_DIR)/$(1)/settings.tcl
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# CLOCK TREE AND ROUTING
# The partition only. Both stages time the fast corner as well as the slow one, for hold.
FAST_VIEWS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist, \
	$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

define closing_rules
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) eco3-$(1) eco_shift-$(1) finish-$(1) gds-$(1)
eco3-$(1): build/$(1)/eco3.odb
eco_shift-$(1): build/$(1)/eco_shift.odb
cts-$(1): build/$(1)/cts.odb
grt-$(1): build/$(1)/grt.odb
route-$(1): build/$(1)/route.odb
eco-$(1): build/$(1)/eco.odb
finish-$(1): build/$(1)/final.odb
gds-$(1): build/$(1)/final.gds

build/$(1)/cts.hash: FORCE build/$(1)/place.odb $(BLOCK_LATENCY_$(1))
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/place.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_arrivals.tcl \
		$(wildcard $(FLOW_DIR)/$(1)/clock_prepare.tcl $(FLOW_DIR)/$(1)/clock_hook.tcl) $(BLOCK_LATENCY_$(1)) \
		$$($(1)_COMMON) $(FAST_VIEWS)
build/$(1)/cts.odb: build/$(1)/cts.hash
	$$(call run,cts,$(1),BLOCK_LATENCY=$(BLOCK_LATENCY_$(1)) $(OPENROAD) $(FLOW_DIR)/cts.tcl)

# Global route, diodes at blocks, SRAM inputs and input ports, decap and antenna repair; the stage stops on any overflow
build/$(1)/grt.hash: FORCE build/$(1)/cts.odb
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/cts.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/port_diodes.tcl $(FLOW_DIR)/clock_arrivals.tcl \
		$$($(1)_COMMON) $(FAST_VIEWS)
build/$(1)/grt.odb: build/$(1)/grt.hash
	$$(call run,grt,$(1),$(OPENROAD) $(FLOW_DIR)/route.tcl)

build/$(1)/route.hash: FORCE build/$(1)/grt.odb
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/grt.odb $(FLOW_DIR)/droute.tcl $(FLOW_DIR)/route_repair.tcl $$($(1)_COMMON) $(FAST_VIEWS)
build/$(1)/route.odb: build/$(1)/route.hash
	$$(call run,route,$(1),$(OPENROAD) $(FLOW_DIR)/droute.tcl)

# Post-route timing repair on the routed block's own extraction, in two rounds: each round's
# new wires are extracted again before the next
build/$(1)/eco.hash: FORCE build/$(1)/route.odb
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/route.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/port_diodes.tcl $(FLOW_DIR)/decap_room.tcl $(FLOW_DIR)/clock_arrivals.tcl \
		$(wildcard $(FLOW_DIR)/$(1)/eco_hook.tcl) $$($(1)_COMMON) $(FAST_VIEWS)
build/$(1)/eco.odb: build/$(1)/eco.hash
	$$(call run,eco1_extract,$(1),ODB=build/$(1)/route.odb SPEF=build/$(1)/eco1.spef $(OPENROAD) $(FLOW_DIR)/extract.tcl)
	$$(call run,eco1,$(1),ECO_IN=build/$(1)/route.odb ECO_SPEF=build/$(1)/eco1.spef ECO_OUT=build/$(1)/eco1.odb \
		$(OPENROAD) $(FLOW_DIR)/eco.tcl)
	$$(call run,eco2_extract,$(1),ODB=build/$(1)/eco1.odb SPEF=build/$(1)/eco2.spef $(OPENROAD) $(FLOW_DIR)/extract.tcl)
	$$(call run,eco2,$(1),ECO_IN=build/$(1)/eco1.odb ECO_SPEF=build/$(1)/eco2.spef ECO_OUT=build/$(1)/eco.odb \
		$(OPENROAD) $(FLOW_DIR)/eco.tcl)

# A third round, at a level that names it in ECO_LAST, as a stage of its own on the second
# round's database: registers that start paths under the margin are resized first
# (flow/register_drive.tcl), then the round runs as before
build/$(1)/eco3.hash: FORCE build/$(1)/eco.odb
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/eco.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/register_drive.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/port_diodes.tcl $(FLOW_DIR)/decap_room.tcl \
		$(FLOW_DIR)/clock_arrivals.tcl $(wildcard $(FLOW_DIR)/$(1)/eco_hook.tcl) $$($(1)_COMMON) $(FAST_VIEWS)
build/$(1)/eco3.odb: build/$(1)/eco3.hash
	$$(call run,drive_extract,$(1),ODB=build/$(1)/eco.odb SPEF=build/$(1)/drive.spef $(OPENROAD) $(FLOW_DIR)/extract.tcl)
	$$(call run,drive,$(1),DRIVE_IN=build/$(1)/eco.odb DRIVE_SPEF=build/$(1)/drive.spef DRIVE_OUT=build/$(1)/drive.odb \
		$(OPENROAD) $(FLOW_DIR)/register_drive.tcl)
	$$(call run,eco3_extract,$(1),ODB=build/$(1)/drive.odb SPEF=build/$(1)/eco3.spef $(OPENROAD) $(FLOW_DIR)/extract.tcl)
	$$(call run,eco3,$(1),ECO_IN=build/$(1)/drive.odb ECO_SPEF=build/$(1)/eco3.spef ECO_OUT=build/$(1)/eco3.odb \
		$(OPENROAD) $(FLOW_DIR)/eco.tcl)

# A round in the shift mode, at a level that names it in ECO_LAST, on the third round's database:
# hold alone, with scan_en held at 1 (flow/eco.tcl, ECO_MODE)
build/$(1)/eco_shift.hash: FORCE build/$(1)/eco3.odb
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/eco3.odb $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/port_diodes.tcl $(FLOW_DIR)/decap_room.tcl \
		$(FLOW_DIR)/clock_arrivals.tcl constraints/$(1).shift.sdc $$($(1)_COMMON) $(FAST_VIEWS)
build/$(1)/eco_shift.odb: build/$(1)/eco_shift.hash
	$$(call run,eco_shift_extract,$(1),ODB=build/$(1)/eco3.odb SPEF=build/$(1)/eco_shift.spef $(OPENROAD) $(FLOW_DIR)/extract.tcl)
	$$(call run,eco_shift,$(1),ECO_MODE=shift ECO_IN=build/$(1)/eco3.odb ECO_SPEF=build/$(1)/eco_shift.spef ECO_OUT=build/$(1)/eco_shift.odb \
		$(OPENROAD) $(FLOW_DIR)/eco.tcl)

# Fill, the final database and netlist, extraction and the timing of the filled block
build/$(1)/finish.hash: FORCE build/$(1)/$(ECO_LAST_$(1)).odb
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/$(ECO_LAST_$(1)).odb $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/fill.json $(FLOW_DIR)/clock_arrivals.tcl \
		$(wildcard $(FLOW_DIR)/$(1)/finish_hook.tcl) $(FLOW_DIR)/pos_port/top_stripes.tcl $$($(1)_COMMON) $(FAST_VIEWS)
build/$(1)/final.odb build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final_latency.txt &: build/$(1)/finish.hash
	$$(call run,finish,$(1),FINISH_IN=build/$(1)/$(ECO_LAST_$(1)).odb $(OPENROAD) $(FLOW_DIR)/finish.tcl)

build/$(1)/gds.hash: FORCE build/$(1)/final.def $(BLOCK_GDS_$(1))
	@$(FLOW_DIR)/stamp.sh $$@ build/$(1)/final.def $(FLOW_DIR)/stream.py $(FLOW_DIR)/metal_fill.py $(STREAM_LEFS) $(STREAM_GDS) \
		$(BLOCK_VIEWS_$(1)) $(BLOCK_GDS_$(1))
build/$(1)/final.gds: build/$(1)/gds.hash
	$$(call run,gds,$(1),klayout -zz -r $(FLOW_DIR)/stream.py -rd def=build/$(1)/final.def -rd top=$(1) \
		-rd lefs="$(STREAM_LEFS) $(filter %.lef,$(BLOCK_VIEWS_$(1)))" -rd gds="$(STREAM_GDS) $(BLOCK_GDS_$(1))" -rd out=build/$(1)/stream.gds)
	$$(call run,fill,$(1),klayout -zz -r $(FLOW_DIR)/metal_fill.py -rd input=build/$(1)/stream.gds -rd top=$(1) \
		-rd blocks="$(FILL_BLOCKS_$(1))" -rd threads=2 -rd output=$$@)
endef

STREAM_LEFS := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist,$(KIT)/sg13g2_sram/lef/$(sram).lef)
STREAM_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(foreach sram,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist,$(KIT)/sg13g2_sram/gds/$(sram).gds)
# Blocks that keep the GDS fill out of their outline on the layers they draw on
FILL_BLOCKS_pos_port := RM_IHPSG13_2P_*
FILL_BLOCKS_pos_top := pos_port
BLOCK_GDS_pos_port :=
BLOCK_GDS_pos_top := build/pos_port/final.gds
# The top's supply stripes lie on the partitions' own
PDN_INPUTS_pos_port :=
PDN_INPUTS_pos_top := $(FLOW_DIR)/pos_port/top_stripes.tcl
BLOCK_LATENCY_pos_port :=
BLOCK_LATENCY_pos_top := build/pos_port/final_latency.txt

$(foreach level,$(LEVELS),$(eval $(call closing_rules,$(level))))

# PARTITION VIEWS FOR THE TOP
# The abstract, and a timing view for each corner written in a session of its own, from the
# routed partition and its extracted wires.
.PHONY: views-pos_port
views-pos_port: build/pos_port/final.lef build/pos_port/final_slow.lib build/pos_port/final_typ.lib build/pos_port/final_fast.lib
build/pos_port/views.hash: FORCE build/pos_port/final.odb build/pos_port/final.spef
	@$(FLOW_DIR)/stamp.sh $@ build/pos_port/final.odb build/pos_port/final.spef $(FLOW_DIR)/abstract.tcl \
		$(FLOW_DIR)/lef_supply_pins.py $(FLOW_DIR)/lef_antenna.py $(pos_port_COMMON)
build/pos_port/final.lef build/pos_port/final_slow.lib &: build/pos_port/views.hash
	$(call run,view_slow,pos_port,CORNER=slow $(OPENROAD) $(FLOW_DIR)/abstract.tcl)
build/pos_port/final_%.lib: build/pos_port/views.hash
	$(call run,view_$*,pos_port,CORNER=$* $(OPENROAD) $(FLOW_DIR)/abstract.tcl)

# Stage names with LEVEL=pos_port or LEVEL=pos_top
LEVEL ?= pos_port
.PHONY: synth floorplan pdn global place check-floorplan cts grt route eco finish gds
synth floorplan pdn global place check-floorplan cts grt route eco finish gds: %: %-$(LEVEL)

# CI FLOW
# The partition through global placement, where every stage stops on an unconstrained endpoint,
# a constraint that matches nothing, an illegal macro or an unconnected supply, and the
# floorplan check on the globally placed database.
.PHONY: ci-flow flow-selftest
ci-flow: build/pos_port/global.odb
	openroad -python -exit $(FLOW_DIR)/check_floorplan.py --level pos_port --odb build/pos_port/global.odb \
		--settings $(FLOW_DIR)/pos_port/settings.tcl
	ODB=build/pos_port/global.odb $(OPENROAD) $(FLOW_DIR)/check_scan_inputs.tcl

# Each of those checks on a good input and on a bad one from tests/cases, which must make it fail
flow-selftest: build/pos_port/pdn.odb build/pos_port/global.odb build/pos_port/place.odb
	$(FLOW_DIR)/selftest.sh

# LAYOUT PICTURE
# runs/pos_port_place.png is generated here from the placed partition and committed with the run records.
.PHONY: picture
picture: build/pos_port/place.odb
	mkdir -p build/picture
	ODB=build/pos_port/place.odb BOXES=build/picture/pos_port.boxes FLOW_DIR=$(FLOW_DIR) \
		$(OPENROAD) $(FLOW_DIR)/picture.tcl > build/picture/boxes.log
	BOXES=build/picture/pos_port.boxes PNG=runs/pos_port_place.png WIDTH=900 HEIGHT=600 \
		klayout -zz -r $(FLOW_DIR)/picture.py

# The routed top: partitions grey, the top's own units green, other cells (buffers, decap) light grey
.PHONY: picture-top
picture-top: build/pos_top/final.odb
	mkdir -p build/picture
	ODB=build/pos_top/final.odb BOXES=build/picture/pos_top.boxes FLOW_DIR=$(FLOW_DIR) \
		$(OPENROAD) $(FLOW_DIR)/picture.tcl > build/picture/top_boxes.log
	BOXES=build/picture/pos_top.boxes PNG=runs/pos_top_final.png WIDTH=1400 HEIGHT=320 \
		klayout -zz -r $(FLOW_DIR)/picture.py

# CONTINUOUS INTEGRATION
# The sign-off command's RTL and bench checks at both levels, the four-state run, the bench's late-resolution
# run, the partition's flow through global placement with its own checks and their self-test, and the early
# constraint checks of both levels.
SIGNOFF_JOBS ?= 8
SIGNOFF_JOBS_pos_port ?= $(SIGNOFF_JOBS)
# Each DRC deck on the merged top takes 11 to 15 GB, and at 4 jobs beside other parts the out-of-memory
# killer ended decks on the 48 GB machine (run r27).
SIGNOFF_JOBS_pos_top ?= 3
.PHONY: ci ci-signoff ci-early
ci: ci-signoff fourstate late-resolution ci-flow flow-selftest ci-early

ci-signoff:
	signoff run signoff/pos_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-pos_top -j $(SIGNOFF_JOBS)
	signoff run signoff/pos_port.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-pos_port -j $(SIGNOFF_JOBS)

ci-early: build/pos_port/global.odb build/pos_top/synth.v
	signoff run signoff/pos_port.toml --early build/pos_port/global.odb --out build/signoff/ci-pos_port-early -j $(SIGNOFF_JOBS)
	signoff run signoff/pos_top.toml --early build/pos_top/synth.v --out build/signoff/ci-pos_top-early -j $(SIGNOFF_JOBS)

# PLACED TIMING BY MODE
# Each sign-off mode in a session of its own, with scan_en held as sign-off holds it.
.PHONY: report-pos_port report-pos_top
report-pos_port report-pos_top: report-%: build/%/place.odb
	for mode in func shift; do \
		LEVEL=$* MODE=$$mode OUT_DIR=build/$* FLOW_DIR=$(FLOW_DIR) BLOCK_VIEWS="$(BLOCK_VIEWS_$*)" \
		$(OPENROAD) $(FLOW_DIR)/report.tcl 2>&1 | tee build/$*/report_$$mode.log | grep -E "setup WNS|Error|CHECK"; \
	done

# FOUR-STATE SIMULATION
# Icarus from an all-X start with both resets at their minimum length. FOURSTATE_REPLACE names
# changed copies of RTL files to simulate in place of the originals.
.PHONY: fourstate
fourstate:
	tests/fourstate/run.sh

# The same bench on the final netlists of both levels, every flip-flop and SRAM word starting at
# X. The self-test cuts the reset of the APB slave's state register, which must fail the run.
.PHONY: fourstate-gate fourstate-gate-selftest
fourstate-gate: build/pos_top/final.v build/pos_port/final.v
	tests/fourstate/gate.sh --top build/pos_top/final.v --port build/pos_port/final.v
fourstate-gate-selftest: build/pos_top/final.v build/pos_port/final.v
	tests/fourstate/gate.sh --selftest --top build/pos_top/final.v --port build/pos_port/final.v

# TARGETS THAT SIGN-OFF DOES NOT JUDGE
# The IR split reads both levels' sign-off reports, so make signoff runs this after both whole runs.
.PHONY: check-targets targets-selftest
check-targets: build/pos_port/final.odb build/pos_top/final.odb
	status=0; \
	openroad -python -exit $(FLOW_DIR)/check_targets.py --level pos_port --odb build/pos_port/final.odb || status=1; \
	openroad -python -exit $(FLOW_DIR)/check_targets.py --level pos_top --odb build/pos_top/final.odb \
		--reports build/signoff/pos_port/report.json build/signoff/pos_top/report.json || status=1; \
	exit $$status

targets-selftest: build/pos_port/place.odb build/pos_top/place.odb
	$(FLOW_DIR)/targets_selftest.sh

# FLAT TIMING AND CLOCK TREE
# Both levels flat, and the partition alone, in one sta session for each corner and mode. One
# extraction of each level serves every corner, with its capacitance scaled for the corner
# (final_CORNER.spef).
FLAT_CORNERS := slow typ fast
FLAT_INPUTS := build/pos_top/final.v build/pos_port/final.v build/pos_top/final.spef build/pos_port/final.spef
define flat_run
	@mkdir -p build/flat; status=0; \
	for level in flat pos_port; do for corner in $(FLAT_CORNERS); do for mode in func shift; do \
	  log=build/flat/$(1)_$${level}_$${mode}_$$corner.log; \
	  LEVEL=$$level CORNER=$$corner MODE=$$mode FAIL_ON_VIOLATION=1 \
	  sta -no_splash -exit $(FLOW_DIR)/$(1).tcl > $$log 2>&1 \
	    || { grep -h FAIL $$log; status=1; }; \
	  grep -h '^SUMMARY' $$log || true; \
	done; done; done; exit $$status
endef
.PHONY: flat-timing clock-tree clock-edge-selftest flat-selftest
flat-timing: $(FLAT_INPUTS)
	$(call flat_run,flat_timing)
clock-tree: $(FLAT_INPUTS)
	$(call flat_run,clock_tree_report)
	python3 $(FLOW_DIR)/check_clock_edge.py --dir build/flat
clock-edge-selftest: clock-tree
	$(FLOW_DIR)/clock_edge_selftest.sh build/flat
flat-selftest: build/pos_top/place.v build/pos_port/place.v build/pos_port/cts.odb
	$(FLOW_DIR)/flat_selftest.sh

# SIGN-OFF
# Both levels rebuilt where their inputs changed, the sign-off command's whole run at each level,
# and the project's own checks on the final netlists and databases, in three steps:
# 1. the flows of both levels, in a make of their own outside make's job slots (an explicit -j1
#    takes a sub-make out of them), and beside them the parts that read the RTL alone, in the
#    job slots (SIGNOFF_RTL_PARTS);
# 2. once the flows are built, the partition's whole run, the top's whole run and the strict
#    antenna deck of the merged top, one after the other in a make of their own outside the job
#    slots (SIGNOFF_TOP_PARTS), and beside them every other part in the job slots (SIGNOFF_PARTS);
# 3. once both are done, the targets check, which reads both whole runs' reports.
# Every part whose inputs were built runs (make -k), and the target fails if any part or flow
# failed; with a flow failed, steps 2 and 3 do not run.
# The flows and the top's whole run are the longest chain, so neither waits for a job slot: with
# every part in one make -j2, a freed slot went to whichever part make reached first, and the top's
# flow waited behind proofs and the partition's strict antenna deck (r26), did not start while two
# proofs ran (r30 and r31, first tries), or the top's whole run waited 49 minutes behind the
# partition's parts (r32). The top's whole run follows the partition's, because it checks a
# partition inside the merged GDS unless that partition's own run has passed: in r35 it started
# beside the partition's run, one of its DRC decks grew to 25.7 GB on the flat GDS and the
# out-of-memory killer ended it.
SIGNOFF_FLOWS := gds-pos_port views-pos_port gds-pos_top
SIGNOFF_RTL_PARTS := fourstate proof-expander proof-realign proof-apb-waits late-resolution
SIGNOFF_TOP_PARTS := signoff-pos_port signoff-pos_top antenna-strict
SIGNOFF_PARTS := flat-timing clock-tree clock-edge-selftest fourstate-gate scan-sim gate-bist \
	antenna-strict-pos_port port-diodes scan-inputs stream-selftest power-sources-selftest
.PHONY: signoff $(SIGNOFF_TOP_PARTS) $(SIGNOFF_PARTS) $(SIGNOFF_RTL_PARTS)
signoff:
	@status=0; \
	$(MAKE) -j1 --no-print-directory $(SIGNOFF_FLOWS) & flows=$$!; \
	$(MAKE) --no-print-directory -k $(SIGNOFF_RTL_PARTS) || status=1; \
	if wait $$flows; then \
	  $(MAKE) -j1 --no-print-directory -k SIGNOFF_WHOLE=1 $(SIGNOFF_TOP_PARTS) & top=$$!; \
	  $(MAKE) --no-print-directory -k $(SIGNOFF_PARTS) || status=1; \
	  wait $$top || status=1; \
	  $(MAKE) --no-print-directory check-targets || status=1; \
	else \
	  echo "signoff: a flow failed, so these parts were not run: $(SIGNOFF_TOP_PARTS) $(SIGNOFF_PARTS) check-targets"; status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "signoff: every part passed"; \
	else echo "signoff: failed, see the parts and flows that make names above"; exit 1; fi

signoff-pos_port: build/pos_port/final.odb build/pos_port/final.gds
	signoff run signoff/pos_port.toml --record -j $(SIGNOFF_JOBS_pos_port)

# The top's sign-off run and the strict antenna deck both read the merged GDS with decks of 11 to 15 GB,
# so they take turns on a lock.
MERGED_GDS_LOCK := flock build/flow/merged_gds.lock

signoff-pos_top: build/pos_top/final.odb build/pos_top/final.gds build/pos_port/final.gds \
		build/pos_port/final.lef build/pos_port/final_slow.lib build/pos_port/final_typ.lib build/pos_port/final_fast.lib
	@mkdir -p build/flow
	python3 $(FLOW_DIR)/power_sources.py --log build/pos_top/pdn.log --table signoff/pos_top.sources.toml
	$(MERGED_GDS_LOCK) signoff run signoff/pos_top.toml --record -j $(SIGNOFF_JOBS_pos_top)

# IR FEED POINTS
# The top's sign-off feeds its IR analysis at the tap pins that the power-grid stage prints.
.PHONY: power-sources power-sources-selftest
power-sources: build/pos_top/pdn.odb
	python3 $(FLOW_DIR)/power_sources.py --log build/pos_top/pdn.log --table signoff/pos_top.sources.toml --write
power-sources-selftest: build/pos_top/pdn.odb
	$(FLOW_DIR)/power_sources_selftest.sh

# SCAN SHIFT SIMULATION
# A flush through every chain of each level's final netlist, the partition alone and the top with
# the partition's netlist in each of its four places.
.PHONY: scan-sim scan-selftest
scan-sim: build/pos_port/final.v build/pos_top/final.v
	tests/scan/run.sh pos_port build/pos_port/final.v
	tests/scan/run.sh pos_top build/pos_top/final.v build/pos_port/final.v
scan-selftest: build/pos_port/final.v
	tests/scan/run.sh --selftest build/pos_port/final.v

# GATE-LEVEL MEMORY TEST
# The memory test through the APB registers on the final netlists of both levels, all twelve
# SRAMs passing, and a stuck read bit found in the one SRAM that has it.
.PHONY: gate-bist
gate-bist: build/pos_top/final.v build/pos_port/final.v
	tests/gatebist/run.sh --top build/pos_top/final.v --port build/pos_port/final.v

# PROOFS
# sby takes job slots from make's jobserver when it finds one, and under make -j it held the flow
# back behind the proofs: each proof runs outside the jobserver.

# EXPANDER SURVIVOR PROOF
# A proof that the surviving tx_expander mutant cannot change a line byte that tx_realign takes,
# and the same proof without its length assumption, which must fail; its assumed inputs proved at
# tx_ingress and tx_crc, each with a wrong variant that must fail.
.PHONY: proof-expander
proof-expander:
	env -u MAKEFLAGS -u MFLAGS tests/proof/run.sh

# REALIGNMENT SURVIVOR PROOF
# An equivalence proof of rx_realign against the surviving line 390 mutant behind the delineator
# and compactor, a trace in which the mutated bit meets a word, and the same miter failing on an
# observable mutant.
.PHONY: proof-realign
proof-realign:
	env -u MAKEFLAGS -u MFLAGS tests/proof/run_realign.sh

# APB WAIT-STATE PROOF
# The interface's wait-state table of an APB access, proved over every phase of the two clocks under its rule that a
# synchronizer resolves late only for a recent change, with the line 87 mutant that must break it and a trace that
# shows a late resolution of the core reset. The same limits under looser rules, with the traces that they allow.
.PHONY: proof-apb-waits
proof-apb-waits:
	env -u MAKEFLAGS -u MFLAGS tests/proof/run_apb_waits.sh

# LATE RESOLUTION IN THE BENCH
# The reset_apb run with all six synchronizers resolving late wherever the interface's rule allows, on the RTL,
# which must pass, and on the apb_slave line 87 mutant, which must fail on the wait states of an access. The
# sign-off command's simulations run on netlists without the hierarchy that the injection reaches.
.PHONY: late-resolution
late-resolution:
	tests/late_resolution/run.sh

# STRICT ANTENNA CHECK OF THE MERGED TOP
# The kit's antenna deck, made stricter at run time (flow/antenna_strict.sh), on the top's GDS merged with the
# partitions': no other check judges a net that crosses a partition's edge. About 25 minutes at 4 threads.
ANTENNA_THREADS ?= 4
# The partition alone as well, ahead of the top: its own nets, the SRAMs' inputs among them, are
# judged the same way inside the merged GDS.
.PHONY: antenna-strict antenna-strict-pos_port
# Inside make signoff it waits for the top's whole run, without holding a job slot on the lock.
antenna-strict: build/pos_top/final.gds $(if $(SIGNOFF_WHOLE),| signoff-pos_top)
	@mkdir -p build/flow
	$(MERGED_GDS_LOCK) $(FLOW_DIR)/antenna_strict.sh build/pos_top/final.gds pos_top build/flow/antenna_strict $(ANTENNA_THREADS)
antenna-strict-pos_port: build/pos_port/final.gds
	$(FLOW_DIR)/antenna_strict.sh build/pos_port/final.gds pos_port build/flow/antenna_strict_pos_port $(ANTENNA_THREADS)

# DIODES BEHIND THE PARTITION'S INPUT PORTS
# Each gate on an input port's net in the final partition has a diode of the net within the
# partition's port_diode_reach (flow/check_port_diodes.tcl).
.PHONY: port-diodes
port-diodes: build/pos_port/final.odb
	LEVEL=pos_port FLOW_DIR=$(FLOW_DIR) ODB=build/pos_port/final.odb $(OPENROAD) $(FLOW_DIR)/check_port_diodes.tcl

# OWN CHECKS ON THE FINAL PARTITION
# The top's false path to the partitions' scan inputs, proved again on the routed partition, and
# the stream-out's own check, which must stop on a layout streamed without the SRAMs' GDS.
.PHONY: scan-inputs stream-selftest
scan-inputs: build/pos_port/final.odb
	ODB=build/pos_port/final.odb $(OPENROAD) $(FLOW_DIR)/check_scan_inputs.tcl

stream-selftest: build/pos_port/final.def
	mkdir -p build/flow/stream
	klayout -zz -r $(FLOW_DIR)/stream.py -rd def=build/pos_port/final.def -rd top=pos_port -rd lefs="$(STREAM_LEFS)" \
		-rd gds="$(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds" -rd out=build/flow/stream/missing_srams.gds \
		> build/flow/stream/missing_srams.log 2>&1 \
		&& { echo "MISS  stream-out passed without the SRAMs' GDS"; exit 1; } \
		|| grep -m1 "has no layout" build/flow/stream/missing_srams.log
