# Implementation flow: make DESIGN=ldpc_engine place (the engine is the default level)

DESIGN ?= ldpc_engine
OUT ?= build/flow/$(DESIGN)
FLOW_THREADS ?= 8
# The flow times func with scan_en left free, so that repair also buffers the scan enable and
# mends hold on the chains.
FLOW_MODE ?= flow
PLACE_TIMING_DRIVEN ?= 1
VIEW_SOURCE ?= final
FINAL_SOURCE ?= 9_eco
# The flavour swaps of both levels follow the post-route repair stages (9_slew, then 9_fix).
ECO_SOURCE ?= 9_fix
export DESIGN OUT FLOW_THREADS FLOW_MODE PLACE_TIMING_DRIVEN FINAL_SOURCE ECO_SOURCE

PACKAGE := rtl/ldpc_code_pkg.sv
ALL_RTL := $(PACKAGE) $(filter-out $(PACKAGE),$(wildcard rtl/*.sv))

# The engine leaves out the top's own units, so that editing them does not resynthesize it.
TOP_RTL := $(addprefix rtl/,ldpc_cluster.sv cw_dispatch.sv out_collect.sv ahb_regs.sv settings_crossing.sv \
	event_crossing.sv stall_counter.sv skid_buffer.sv dec_reset_tree.sv)
ifeq ($(DESIGN),ldpc_engine)
RTL_FILES ?= $(filter-out $(TOP_RTL),$(ALL_RTL))
else
RTL_FILES ?= $(ALL_RTL)
endif
export RTL_FILES

# The top sees each engine as a hardened block, placed from the engine's abstract.
ifeq ($(DESIGN),ldpc_cluster)
export BLACKBOXES = ldpc_engine
ENGINE_VIEWS = $(addprefix build/flow/ldpc_engine/ldpc_engine,.lef _slow.lib _typical.lib _fast.lib)
endif

OPENROAD = openroad -exit -no_splash -threads $(FLOW_THREADS)
CONSTRAINTS = constraints/grade.tcl constraints/$(DESIGN).sdc
# Every session of the top reads the engine's views, so each stage's stamp sums them.
SESSION = flow/kit.tcl flow/open.tcl flow/levels.tcl $(ENGINE_VIEWS)

.PHONY: synth floorplan pdn scan global place report cts global_route route eco eco_slew eco_slew_fix final gds route_report check abstract ci ci-function ci-layout ci-flow clean

synth: $(OUT)/synth.v
floorplan: $(OUT)/1_floorplan.odb
pdn: $(OUT)/2_pdn.odb
scan: $(OUT)/3_scan.odb
global: $(OUT)/4_global.odb
place: $(OUT)/5_place.odb
report: $(OUT)/place_report.txt
cts: $(OUT)/6_cts.odb
global_route: $(OUT)/7_global_route.odb
route: $(OUT)/8_route.odb
eco: $(OUT)/9_eco.odb
final: $(OUT)/final.odb
gds: $(OUT)/final.gds
route_report: $(OUT)/route_report.txt

# A stage is redone when the content of its inputs changes, not their dates. Each stage depends on
# a stamp that holds its inputs' checksums and the settings it reads, and the stamp is rewritten
# only when they differ. The stamp waits for the stage before it, so that it sums the new output.
SETTINGS = DESIGN=$(DESIGN) FLOW_MODE=$(FLOW_MODE) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN)
stamp = $(OUT)/stamps/$(1).sum

define stamp_rule
$(call stamp,$(1)): FORCE | $(3)
	@mkdir -p $$(dir $$@)
	@{ echo "$$(SETTINGS)"; sha256sum $(2) $(3); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: FORCE
FORCE:

$(OUT)/route_report.txt: $(call stamp,route_report)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/report_route.log flow/report_route.tcl

# GDS: the DEF streamed with the kit's cell layouts. The SRAM and register-file macros have
# no layout in the kit, so they stay empty cells that sign-off treats as black boxes.
KIT_GDS = $(addprefix $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_,L_220121a.gds R_220121a.gds SL_220121a.gds)
LAYOUT_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeregfile_128x64.lef)
ifeq ($(DESIGN),ldpc_cluster)
LAYOUT_GDS = build/flow/ldpc_engine/final.gds
LAYOUT_LEFS += build/flow/ldpc_engine/ldpc_engine.lef
endif
$(eval $(call stamp_rule,synth,$(RTL_FILES) flow/synth.tcl flow/kit.tcl,))
$(eval $(call stamp_rule,floorplan,flow/floorplan_$(DESIGN).tcl $(SESSION),$(OUT)/synth.v $(ENGINE_VIEWS)))
$(eval $(call stamp_rule,pdn,flow/pdn_$(DESIGN).tcl $(SESSION),$(OUT)/1_floorplan.odb))
$(eval $(call stamp_rule,scan,flow/scan.tcl $(SESSION),$(OUT)/2_pdn.odb))
$(eval $(call stamp_rule,global,flow/global_place.tcl $(CONSTRAINTS) $(SESSION),$(OUT)/3_scan.odb))
$(eval $(call stamp_rule,place,flow/detail_place.tcl $(CONSTRAINTS) $(SESSION),$(OUT)/4_global.odb))
$(eval $(call stamp_rule,report,flow/report_place.tcl $(CONSTRAINTS) $(SESSION),$(OUT)/5_place.odb))
$(eval $(call stamp_rule,abstract,flow/abstract.tcl flow/abstract_obs.tcl flow/extract.tcl $(CONSTRAINTS) $(SESSION),$(OUT)/$(VIEW_SOURCE).odb))
$(eval $(call stamp_rule,cts,flow/cts.tcl $(wildcard flow/clock_$(DESIGN).tcl) $(CONSTRAINTS) $(SESSION),$(OUT)/5_place.odb))
$(eval $(call stamp_rule,global_route,flow/global_route.tcl $(CONSTRAINTS) $(SESSION),$(OUT)/6_cts.odb))
$(eval $(call stamp_rule,route,flow/detail_route.tcl $(SESSION),$(OUT)/7_global_route.odb))
$(eval $(call stamp_rule,eco,flow/eco.tcl $(wildcard flow/eco_$(DESIGN).tcl) flow/eco_apply.py flow/extract.tcl $(CONSTRAINTS) $(SESSION),$(OUT)/$(ECO_SOURCE).odb))
$(eval $(call stamp_rule,final,flow/final.tcl flow/extract.tcl $(SESSION),$(OUT)/$(FINAL_SOURCE).odb))
$(eval $(call stamp_rule,route_report,flow/report_route.tcl flow/extract.tcl $(CONSTRAINTS) $(SESSION),$(OUT)/final.odb))
$(eval $(call stamp_rule,gds,$(KIT_GDS) $(LAYOUT_GDS) $(LAYOUT_LEFS),$(OUT)/final.def))

$(OUT)/synth.v: $(call stamp,synth)
	mkdir -p $(OUT)
	yosys -q -l $(OUT)/synth.log -c flow/synth.tcl

$(OUT)/1_floorplan.odb: $(call stamp,floorplan)
	$(OPENROAD) -log $(OUT)/floorplan.log flow/floorplan_$(DESIGN).tcl

$(OUT)/2_pdn.odb: $(call stamp,pdn)
	$(OPENROAD) -log $(OUT)/pdn.log flow/pdn_$(DESIGN).tcl

$(OUT)/3_scan.odb: $(call stamp,scan)
	$(OPENROAD) -log $(OUT)/scan.log flow/scan.tcl

$(OUT)/4_global.odb: $(call stamp,global)
	$(OPENROAD) -log $(OUT)/global_place.log flow/global_place.tcl

$(OUT)/5_place.odb: $(call stamp,place)
	$(OPENROAD) -log $(OUT)/detail_place.log flow/detail_place.tcl

$(OUT)/place_report.txt: $(call stamp,report)
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/report_place.log flow/report_place.tcl

$(OUT)/6_cts.odb: $(call stamp,cts)
	$(OPENROAD) -log $(OUT)/cts.log flow/cts.tcl

$(OUT)/7_global_route.odb: $(call stamp,global_route)
	$(OPENROAD) -log $(OUT)/global_route.log flow/global_route.tcl

$(OUT)/8_route.odb: $(call stamp,route)
	$(OPENROAD) -log $(OUT)/detail_route.log flow/detail_route.tcl

$(OUT)/9_eco.odb: $(call stamp,eco)
	$(OPENROAD) -log $(OUT)/eco.log flow/eco.tcl
	OUT=$(OUT) openroad -python -exit flow/eco_apply.py

# Post-route repair of slew and hold by buffers on the routed database, every net then routed again
# on its guides. The engine's chain runs it between its route and its flavour swaps.
eco_slew: $(OUT)/9_slew.odb
$(eval $(call stamp_rule,eco_slew,flow/eco_slew.tcl flow/slew_repair.tcl flow/extract.tcl $(CONSTRAINTS) $(SESSION),$(OUT)/8_route.odb))

$(OUT)/9_slew.odb $(OUT)/slew_after.spef &: $(call stamp,eco_slew)
	$(OPENROAD) -log $(OUT)/eco_slew.log flow/eco_slew.tcl

# A second repair of the nets that the first stage's full route left near the slew limit, only those
# nets routed again
eco_slew_fix: $(OUT)/9_fix.odb
$(eval $(call stamp_rule,eco_slew_fix,flow/eco_slew_fix.tcl flow/slew_repair.tcl flow/extract.tcl $(CONSTRAINTS) $(SESSION),$(OUT)/9_slew.odb $(OUT)/slew_after.spef))

$(OUT)/9_fix.odb: $(call stamp,eco_slew_fix)
	$(OPENROAD) -log $(OUT)/eco_slew_fix.log flow/eco_slew_fix.tcl

$(OUT)/final.odb $(OUT)/final.def $(OUT)/final.v &: $(call stamp,final)
	$(OPENROAD) -log $(OUT)/final.log flow/final.tcl

$(OUT)/final.gds: $(call stamp,gds)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
		--output $(OUT)/klayout.lyt --lef-files $(abspath $(LAYOUT_LEFS)) --reference-dir $(abspath $(OUT))
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(DESIGN) -rd in_def=$(abspath $(OUT))/final.def \
		-rd in_files="$(KIT_GDS) $(LAYOUT_GDS)" -rd seal_file="" -rd out_file=$(abspath $@) \
		-rd tech_file=$(abspath $(OUT))/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py \
		> $(OUT)/gds.log 2>&1

# Views of the engine for the top, one corner per session
abstract: $(OUT)/$(DESIGN).lef $(OUT)/$(DESIGN)_typical.lib $(OUT)/$(DESIGN)_fast.lib

$(OUT)/$(DESIGN).lef $(OUT)/$(DESIGN)_slow.lib &: $(call stamp,abstract)
	FLOW_CORNERS=slow ABSTRACT_SOURCE=$(VIEW_SOURCE) $(OPENROAD) -log $(OUT)/abstract_slow.log flow/abstract.tcl

$(OUT)/$(DESIGN)_%.lib: $(call stamp,abstract)
	FLOW_CORNERS=$* ABSTRACT_SOURCE=$(VIEW_SOURCE) $(OPENROAD) -log $(OUT)/abstract_$*.log flow/abstract.tcl

# The top's views of the engine come from the engine's own build. The engine's make must not
# inherit the top's file list, black boxes or ECO source, which would rebuild the engine wrongly.
ifeq ($(DESIGN),ldpc_cluster)
.PHONY: engine-views
engine-views:
	env -u BLACKBOXES -u RTL_FILES -u ECO_SOURCE $(MAKE) abstract DESIGN=ldpc_engine OUT=build/flow/ldpc_engine \
		RTL_FILES="$(filter-out $(TOP_RTL),$(ALL_RTL))"

$(ENGINE_VIEWS): engine-views
	@:
endif

# Floorplan and scan targets on the placed level
check: $(OUT)/5_place.odb
	openroad -python -exit scripts/check_layout.py $(DESIGN) $<

# CI: the engine through global placement, without the timing-driven passes, which take two
# thirds of its time and decide nothing that CI judges. A constraint that matches nothing shows
# as an STA warning in the session's log. The shift mode is left to the early sign-off run:
# OpenSTA passes no clock through a gate whose test enable is held high, so every gated
# register would read as unconstrained here.
CI_OUT = build/flow/ci
ci-flow:
	$(MAKE) global DESIGN=ldpc_engine OUT=$(CI_OUT) PLACE_TIMING_DRIVEN=0
	for mode in func flow; do \
		FLOW_MODE=$$mode DESIGN=ldpc_engine OUT=$(CI_OUT) $(OPENROAD) -log $(CI_OUT)/ci_$$mode.log flow/ci_check.tcl || exit 1; \
		if grep "WARNING STA-" $(CI_OUT)/ci_$$mode.log; then exit 1; fi; \
	done
	openroad -python -exit scripts/check_layout.py ldpc_engine $(CI_OUT)/4_global.odb global

# Everything CI runs on a landing, in three parts side by side: the top's function checks with
# its mutants, the other function checks, and the engine's flow through global placement with the
# early sign-off of both levels. The top's mutant check sets the time. Its equivalence proof of
# the flattened top runs on one core for about 17 minutes, in about 30 GB, before the first mutant
# is simulated, so it starts at once and the other parts run beside it at a lower priority.
PYTHON ?= python3
BESIDE = nice -n 10
ci:
	$(MAKE) -j3 ci-mutants ci-function ci-layout

.PHONY: ci-mutants
ci-mutants:
	signoff run signoff/ldpc_cluster.toml --only lock,design,bench,coverage,mutants --out build/signoff-ci-cluster

ci-function:
	$(BESIDE) $(PYTHON) -m pytest -q tests
	$(BESIDE) $(PYTHON) scripts/xcheck.py --level ldpc_engine --selftest
	$(BESIDE) $(PYTHON) scripts/xcheck.py --level ldpc_cluster
	$(BESIDE) tests/engine/regress.sh
	$(BESIDE) tests/top/run.sh
	$(BESIDE) signoff run signoff/ldpc_engine.toml --only lock,design,bench --out build/signoff-ci-engine

ci-layout:
	$(BESIDE) $(MAKE) ci-flow
	$(BESIDE) signoff run signoff/ldpc_engine.toml --early $(CI_OUT)/4_global.odb --out build/signoff-ci-engine-early
	$(BESIDE) $(MAKE) synth DESIGN=ldpc_cluster OUT=build/flow/ldpc_cluster RTL_FILES="$(ALL_RTL)"
	$(BESIDE) signoff run signoff/ldpc_cluster.toml --early build/flow/ldpc_cluster/synth.v --out build/signoff-ci-cluster-early

clean:
	rm -rf $(OUT)

# The bump map's feed points for the top's IR analysis, generated from its power grid
signoff/ldpc_cluster.bumps.toml: flow/bumps_ldpc_cluster.tcl build/flow/ldpc_cluster/2_pdn.odb
	DESIGN=ldpc_cluster OUT=build/flow/ldpc_cluster BUMPS_OUT=$@ $(OPENROAD) -log build/flow/ldpc_cluster/bumps.log $<

# Sign-off of both levels from a clean checkout: each level to GDS, the engine's views from its
# routed database, signoff on each level, then the project's own layout, clock and scan checks. Thread
# counts are pinned, so that a rerun gives the same layout. The engine's sign-off runs beside the
# top's flow, which needs only the engine's views. Every step runs even when one before it misses,
# and the target fails if any did. RELEASE=1 adds signoff's release run of each level (--release,
# into build/signoff-release), the engine's beside the top's flow and the top's beside the checks,
# whose flat timing then takes one session at a time to leave the memory to the top's proof.
SIGNOFF_THREADS = 8
SIGNOFF_CHECK_THREADS = 6
# The top's sign-off runs alone, and its DRC windows set its length.
SIGNOFF_CLUSTER_CORES = 12
RELEASE ?= 0
FLAT_JOBS_BESIDE = $(if $(filter 1,$(RELEASE)),1,3)
.PHONY: signoff signoff-engine signoff-cluster signoff-engine-build signoff-engine-run signoff-cluster-build \
	signoff-cluster-run signoff-engine-release signoff-cluster-release checks
signoff:
	status=0; \
	$(MAKE) signoff-engine-build || status=1; \
	$(MAKE) signoff-engine-run $(if $(filter 1,$(RELEASE)),signoff-engine-release) & engine=$$!; \
	$(MAKE) signoff-cluster-build || status=1; \
	wait $$engine || status=1; \
	$(MAKE) signoff-cluster-run || status=1; \
	$(if $(filter 1,$(RELEASE)),$(MAKE) signoff-cluster-release & release=$$!;) \
	$(MAKE) checks FLAT_JOBS=$(FLAT_JOBS_BESIDE) || status=1; \
	$(if $(filter 1,$(RELEASE)),wait $$release || status=1;) \
	exit $$status

signoff-engine: signoff-engine-build
	$(MAKE) signoff-engine-run

signoff-cluster: signoff-cluster-build
	$(MAKE) signoff-cluster-run

signoff-engine-build:
	$(MAKE) gds route_report abstract DESIGN=ldpc_engine OUT=build/flow/ldpc_engine FLOW_THREADS=$(SIGNOFF_THREADS)

signoff-engine-run:
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_CHECK_THREADS) --record

signoff-engine-release:
	signoff run signoff/ldpc_engine.toml -j $(SIGNOFF_CHECK_THREADS) --release --out build/signoff-release/ldpc_engine \
		> build/signoff-release-ldpc_engine.log 2>&1; status=$$?; tail -1 build/signoff-release-ldpc_engine.log; exit $$status

# The top's make must not inherit the engine's file list and ECO source, which this make exports.
signoff-cluster-build:
	env -u RTL_FILES -u ECO_SOURCE $(MAKE) gds route_report DESIGN=ldpc_cluster OUT=build/flow/ldpc_cluster \
		FLOW_THREADS=$(SIGNOFF_THREADS)
	env -u RTL_FILES -u ECO_SOURCE $(MAKE) signoff/ldpc_cluster.bumps.toml DESIGN=ldpc_cluster \
		OUT=build/flow/ldpc_cluster FLOW_THREADS=$(SIGNOFF_THREADS)

signoff-cluster-run:
	signoff run signoff/ldpc_cluster.toml -j $(SIGNOFF_CLUSTER_CORES) --record

signoff-cluster-release:
	signoff run signoff/ldpc_cluster.toml -j $(SIGNOFF_CHECK_THREADS) --release --out build/signoff-release/ldpc_cluster \
		> build/signoff-release-ldpc_cluster.log 2>&1; status=$$?; tail -1 build/signoff-release-ldpc_cluster.log; exit $$status

FLAT_JOBS ?= 3
checks:
	status=0; \
	openroad -python -exit scripts/check_layout.py ldpc_engine build/flow/ldpc_engine/final.odb || status=1; \
	openroad -python -exit scripts/check_layout.py ldpc_cluster build/flow/ldpc_cluster/final.odb || status=1; \
	openroad -python -exit scripts/clock_layers.py ldpc_engine build/flow/ldpc_engine/final.odb || status=1; \
	openroad -python -exit scripts/clock_layers.py ldpc_cluster build/flow/ldpc_cluster/final.odb || status=1; \
	$(PYTHON) scripts/scan_shift.py --level ldpc_engine --netlist build/flow/ldpc_engine/final.v || status=1; \
	$(PYTHON) scripts/scan_shift.py --level ldpc_cluster --netlist build/flow/ldpc_cluster/final.v || status=1; \
	$(PYTHON) scripts/scan_shift.py --table || status=1; \
	scripts/flat_timing.sh ldpc_engine || status=1; \
	FLAT_JOBS=$(FLAT_JOBS) scripts/flat_timing.sh ldpc_cluster || status=1; \
	$(PYTHON) scripts/ir_blocks.py build/signoff/ldpc_cluster/ir --block-report build/signoff/ldpc_engine/report.json \
		|| status=1; \
	exit $$status

# The Scan table of the integration notes, from the chains that make checks last shifted in the
# final netlists: make scan-table SCAN_RUN=NAME
.PHONY: scan-table
scan-table:
	$(PYTHON) scripts/scan_shift.py --table --run "$(SCAN_RUN)" --doc doc/integration.rst

# Hand-off to chip integration in build/handoff: the top's GDS and netlist, parasitics and
# constraints as sign-off timed them, the engine's views and the clock-layer reports, with the
# engine's views checked against its routed layout. Run it after sign-off, naming the run:
# make handoff HANDOFF_RUN=NAME
.PHONY: handoff check-views
handoff:
	HANDOFF_RUN="$(HANDOFF_RUN)" flow/handoff.sh

check-views:
	scripts/check_views.sh build/handoff
