# 1.25 GHZ GRADE
# Stepping B's sources with the grade's RTL patch on top, in a copy under
# build/fast, and the base's flow run there with fast/config.mk. FAST_PATCH=
# (empty) builds stepping B's RTL unchanged at 800 ps, as the grade's
# starting run did (FAST_DIR=build/fast_start).
FAST_DIR ?= build/fast
FAST_PATCH ?= fast/rtl.patch
FAST_RESULTS := $(FAST_DIR)/flow
FAST_CONFIG := signoff/mlb_fast.toml
FAST_INPUTS = $(B_INPUTS) $(FAST_PATCH)

.PHONY: fast-src
fast-src: $(FAST_DIR)/src.applied

$(FAST_DIR)/src.digest: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FAST_INPUTS); echo 'FAST_PATCH=$(FAST_PATCH)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_DIR)/src.applied: $(FAST_DIR)/src.digest
	rm -rf $(FAST_DIR)/src
	mkdir -p $(FAST_DIR)/src
	cp -R rtl model tb macros $(FAST_DIR)/src/
	patch -d $(FAST_DIR)/src -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/rtl.patch
	patch -d $(FAST_DIR)/src -p1 --batch --fuzz=0 --no-backup-if-mismatch < eco/bench.patch
	$(if $(FAST_PATCH),patch -d $(FAST_DIR)/src -p1 --batch --fuzz=0 --no-backup-if-mismatch < $(FAST_PATCH))
	cp $< $@

# SIMULATION
# Stepping B's bench and its twelve runs, unchanged, on the grade's copy.
FAST_SIM_FILES = $(subst $(B_SRC)/,$(FAST_DIR)/src/,$(B_SIM_FILES))

.PHONY: fast-sim
fast-sim: fast-src
	$(MAKE) --no-print-directory sim SIM_DIR=$(FAST_DIR)/tb SIM_FILES='$(FAST_SIM_FILES)' SIM_RUNS='$(B_SIM_RUNS)' \
	  SIM_PERIOD_NS=0.8

# LAYOUT AND OWN CHECKS
# Each runs the base's target of the same name on the grade's copy.
FAST_MAKE = $(MAKE) --no-print-directory GRADE=fast FAST_DIR=$(FAST_DIR) FAST_PATCH=$(FAST_PATCH) \
  RESULTS_DIR=$(FAST_RESULTS) REPORTS_DIR=$(FAST_RESULTS)/reports LOG_DIR=$(FAST_RESULTS)/logs \
  CHECK_DIR=$(FAST_DIR)/checks CELL_MODELS=$(CELL_MODELS) SIGNOFF_CONFIG=$(FAST_CONFIG)
FAST_TARGETS := synth floorplan place cts global-route route final gds routed-checks targets scan-shift xprop \
                equiv equiv-synth ir-points signoff-early endpoint-classes tcl
.PHONY: $(addprefix fast-,$(FAST_TARGETS))
$(addprefix fast-,$(FAST_TARGETS)): fast-%: fast-src $(RESULTS_DIR)/2_3_pins.odb
	$(FAST_MAKE) $*

# SPARE CELLS
# Every cluster's cells and places are listed from the final DEF into a
# committed file, and the clusters' mix, ties, open outputs, reach and their
# absence from chains and clocks are checked.
FAST_SPARES_LIST := doc/mlb_fast_spares.csv

.PHONY: fast-spares-check
fast-spares-check: fast-final
	python3 checks/spares.py --def $(FAST_RESULTS)/6_final.def --lef $(TARGET_LEFS) --list $(FAST_SPARES_LIST)

# PICTURE
.PHONY: fast-image
fast-image: doc/images/mlb_fast_routed.png
doc/images/mlb_fast_routed.png: $(FAST_RESULTS)/6_final.def flow/image.tcl flow/picture.tcl
	@mkdir -p $(@D)
	RESULTS_DIR=$(FAST_RESULTS) IMAGE_STAGE=6_final IMAGE_NAME=mlb_fast_routed $(VIEWER_RUN) flow/image.tcl 2>&1 \
	  | tee $(FAST_RESULTS)/logs/image_routed.log
	convert $(FAST_RESULTS)/mlb_fast_routed_full.png -resize 50% -colors 64 PNG8:$@

# SIGN-OFF
.PHONY: fast-signoff-quick fast-signoff-slack
fast-signoff-quick: fast-src
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench,mutants --out build/signoff/mlb_fast_quick

fast-signoff-slack: fast-gds
	$(SIGNOFF) run $(FAST_CONFIG) --only frozen,slack,electrical --out build/signoff/mlb_fast_slack

# LOCKSTEP
# Both copies are made before the lockstep bench reads them (fast/lockstep.mk).
fast-lockstep fast-lockstep-selftest: b-src fast-src

# The cell models are shared with the base's checks and made here first.
fast-scan-shift fast-xprop: $(CELL_MODELS)

# The same seeds with the forbidden inputs whose outcome the interface
# defines, such as a word stamped at or before the granted delta after
# seq_sent, which the done handshake's class selection must meet alike.
.PHONY: fast-lockstep-breaks
fast-lockstep-breaks: b-src fast-src
	$(MAKE) --no-print-directory fast-lockstep LOCKSTEP_PLUSARGS=+protocol_breaks=50 \
	  LOCKSTEP_DIR=$(FAST_DIR)/lockstep_breaks
