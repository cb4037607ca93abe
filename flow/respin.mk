# B-stepping respin, its views and its sign-off

# The B stepping is built in a folder of its own from the base's final
# database. RESPIN_BASE may name another base's database, which make then
# reads as it is and never rebuilds. BASE_RTL names the commit whose rtl/ the
# base was built from, when that is not the working tree's, so that the
# patched RTL matches the base.
BUILD_B ?= $(BUILD)_b
RESPIN_BASE ?= $(BUILD)/6_final.odb
BASE_RTL ?=
SIGNOFF_B_OUT ?= build/signoff/kafue_corr_b

BASE_DEF = $(basename $(RESPIN_BASE)).def
BASE_GDS = $(basename $(RESPIN_BASE)).gds

.PHONY: b-rtl b-synth b-respin b-final b-gds b-views respin b-checks signoff-b

# patched RTL, the files of rtl/ and those that the patches add
B_PATCHES = eco/b_rounding.patch eco/b_clamp_flag.patch
B_NEW_FILES = $(shell awk '/^--- \/dev\/null/ { getline; sub(/^b\//, "", $$2); print $$2 }' $(B_PATCHES))
B_RTL = $(sort $(addprefix $(BUILD_B)/,$(wildcard rtl/*.sv) $(B_NEW_FILES)))

$(BUILD_B)/rtl.from: FORCE
	@mkdir -p $(BUILD_B)
	@echo '$(or $(BASE_RTL),working tree)' | cmp -s - $@ || echo '$(or $(BASE_RTL),working tree)' > $@

# apply.sh copies the rtl/ beside it, so for another commit it runs from a
# tree that holds that commit's rtl/ with the patches of this one
$(B_RTL) &: $(wildcard rtl/*.sv) $(B_PATCHES) eco/apply.sh $(BUILD_B)/rtl.from
	rm -rf $(BUILD_B)/base_tree
	$(if $(BASE_RTL),mkdir -p $(BUILD_B)/base_tree/eco \
	  && git archive $(BASE_RTL) rtl | tar -x -C $(BUILD_B)/base_tree \
	  && cp eco/apply.sh $(B_PATCHES) $(BUILD_B)/base_tree/eco/ \
	  && $(BUILD_B)/base_tree/eco/apply.sh $(BUILD_B),eco/apply.sh $(BUILD_B))
	touch $(B_RTL)

b-rtl: $(B_RTL)

# Every stage of the B stepping runs in a make of its own on the B folder, so
# that the base's rules for synthesis, the final stage, GDS and views serve it
# unchanged.
RESPIN_ARGS = --no-print-directory BUILD=$(BUILD_B) BUILD_B=$(BUILD_B) RESPIN_BASE=$(RESPIN_BASE) \
	BASE_RTL=$(BASE_RTL) FINAL_FROM=5_respin RTL="$(B_RTL)"

b-synth:
	$(MAKE) $(RESPIN_ARGS) $(BUILD_B)/1_synth.v

b-respin: $(RESPIN_BASE)
	$(MAKE) $(RESPIN_ARGS) $(BUILD_B)/5_respin.odb

# The final timing report runs its eight sessions four at a time, so each
# gets one thread here.
b-final: $(RESPIN_BASE)
	$(MAKE) $(RESPIN_ARGS) $(BUILD_B)/6_final.odb $(BUILD_B)/reports/6_respin_timing_slow.txt \
	  $(BUILD_B)/reports/6_respin_timing_fast.txt
	$(MAKE) $(RESPIN_ARGS) NUM_CORES=1 $(BUILD_B)/reports/6_final_timing.txt

b-gds: $(RESPIN_BASE)
	$(MAKE) $(RESPIN_ARGS) $(BUILD_B)/6_final.gds

b-views: $(RESPIN_BASE)
	$(MAKE) $(RESPIN_ARGS) views

respin: b-synth b-final b-views

# respin on the base's final database, in the ECO's thread count; where its
# route leaves violations against a held net (FLW-0175), the session runs
# once more from the base with that net routed too
$(HASH)/5_respin.odb.sha: flow/respin.tcl flow/respin_lib.tcl flow/eco_route.tcl flow/marker_check.tcl \
	flow/eco_reroute.tcl flow/marker_rounds.sh flow/marker_reroute_list.py flow/marker_blockages.tcl \
	eco/find_nets.py $(SETUP) \
	$(RESPIN_BASE) FORCE
	+@$(if $(shell $(hash_inputs)),,rm -f $@.new; false)

# The router does not keep corner spacing against held wires: up to eight
# marker rounds route the respin's nets of each marker again, with routing
# blockages over the markers found so far (flow/marker_rounds.sh). Without
# the blockages, on the base signed off at 5f2f946, six rounds that routed
# both nets of each marker went 13, 8, 11, 10, 3, 3: each round routed nets
# of the base anew among held wires, and a net routed again in the same
# surroundings took the same way. The respin's own checks look for markers
# once more afterwards.
$(BUILD)/5_respin.odb: $(HASH)/5_respin.odb.sha
	mkdir -p $(BUILD)/logs $(BUILD)/reports
	rm -f $@
	RESPIN_BASE=$(RESPIN_BASE) $(OPENROAD_ECO) flow/respin.tcl 2>&1 | tee $(BUILD)/logs/5_respin.log || { \
	  held=$$(grep -m 1 -o 'FLW-0175\].*held nets in them: .*' $(BUILD)/logs/5_respin.log | sed 's/.*held nets in them: //'); \
	  test -n "$$held" || exit 1; \
	  echo "respin: violations against $$held, which are routed too"; \
	  RESPIN_HELD="$$held" RESPIN_BASE=$(RESPIN_BASE) $(OPENROAD_ECO) flow/respin.tcl 2>&1 | tee $(BUILD)/logs/5_respin_held.log; }
	test -f $@
	OPENROAD="$(OPENROAD)" OPENROAD_ECO="$(OPENROAD_ECO)" flow/marker_rounds.sh 5_respin 8 report

# the set path of the clamp flag and the read of IRQ_STATUS bit 1
$(HASH)/6_respin_timing_%.txt.sha: flow/respin_report.tcl $(SETUP) $(HASH)/6_final.odb.built FORCE
	+@$(if $(shell $(hash_inputs)),,rm -f $@.new; false)

.PRECIOUS: $(HASH)/6_respin_timing_%.txt.sha

$(BUILD)/reports/6_respin_timing_%.txt: $(BUILD)/6_final.odb $(HASH)/6_respin_timing_%.txt.sha
	TIMING_CORNER=$* $(OPENROAD) flow/respin_report.tcl > $(BUILD)/logs/6_respin_timing_$*.log 2>&1
	$(call spef_names,$(BUILD)/logs/6_respin_timing_$*.log)
	grep '^summary' $@

# The respin's own checks against the base, each of which runs whatever the
# others give: cells and clock nets unchanged, the changed cones against the
# RTL functions, the layer XOR, corner spacing around the routed nets and the
# spare map. Each line ends in || status=1.
B_REPORTS = $(BUILD_B)/reports

RESPIN_CHECKS = \
	scripts/respin_check.py $(BASE_DEF) $(BUILD_B)/6_final.def 2>&1 | tee $(B_REPORTS)/6_respin_check.txt || status=1; \
	scripts/respin_check.py --cones $(BUILD_B)/6_final.v 2>&1 | tee $(B_REPORTS)/6_respin_cones.txt || status=1; \
	scripts/layer_xor.py $(BASE_GDS) $(BUILD_B)/6_final.gds --threads 4 --out $(B_REPORTS)/6_layer_xor.txt \
	  > $(BUILD_B)/logs/6_layer_xor.log 2>&1 || status=1; tail -1 $(BUILD_B)/logs/6_layer_xor.log; \
	{ BUILD_DIR=$(abspath $(BUILD_B)) $(OPENROAD) flow/marker_check.tcl > $(BUILD_B)/logs/6_respin_markers.log 2>&1 \
	  && head -1 $(B_REPORTS)/5_respin_markers.txt; } || { grep -m1 'FLW-0217\|ERROR' $(BUILD_B)/logs/6_respin_markers.log; status=1; }; \
	scripts/spare_map.py $(BUILD_B)/6_final.odb --table $(B_REPORTS)/6_spare_map.rst \
	  --picture $(B_REPORTS)/6_spare_map.png --label "B stepping" 2>&1 | tee $(B_REPORTS)/6_spare_map.txt || status=1;

b-checks: respin $(BASE_GDS)
	status=0; \
	$(RESPIN_CHECKS) \
	exit $$status

# Sign-off of the B stepping, with the patched RTL from the B folder and the
# base as the start of the frozen check. make signoff runs
# $(RESPIN_SIGNOFF) $(RESPIN_CHECKS) in its own recipe, after the base's
# sign-off and the respin's build.
# It runs alone, so it may take more jobs than the base's (SIGNOFF_B_CORES).
SIGNOFF_B_CORES ?= $(SIGNOFF_CORES)
RESPIN_SIGNOFF = \
	BUILD_B=$(BUILD_B) signoff run signoff/kafue_corr_b.toml -D build=$(BUILD_B) -D base=$(RESPIN_BASE) \
	  -j $(SIGNOFF_B_CORES) --out $(SIGNOFF_B_OUT) $(SIGNOFF_FLAGS) || status=1;

signoff-b: respin $(BASE_GDS)
	status=0; \
	$(RESPIN_SIGNOFF) \
	$(RESPIN_CHECKS) \
	exit $$status
