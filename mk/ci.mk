# ------------------------------------------------------------------
# ci.mk   Checks that continuous integration runs
# ------------------------------------------------------------------

SIGNOFF_CONFIG  := signoff/vervet_flc.toml
SIGNOFF_THREADS ?= 8

CI_DIR    := build/ci
CI_CHECKS := test-model signoff-function gplace check-floorplan check-floorplan-bad floorplan-stops-bad signoff-early

.PHONY: ci ci-list ci-function ci-flow signoff-function signoff-early

# Every check runs even when another fails, and leaves a mark when it
# passes; .ci/run counts the marks against the list.
ci:
	@rm -rf $(CI_DIR); mkdir -p $(CI_DIR)
	-$(MAKE) --no-print-directory ci-pass-test-model
	-$(MAKE) --no-print-directory -k -j 2 ci-function ci-flow

ci-list:
	@echo $(CI_CHECKS)

ci-pass-%:
	$(MAKE) --no-print-directory $* && touch $(CI_DIR)/$*.passed

# The function checks and the flow share no files, so they run side by side.
ci-function:
	-$(MAKE) --no-print-directory ci-pass-signoff-function

ci-flow:
	-$(MAKE) --no-print-directory ci-pass-gplace
	-$(MAKE) --no-print-directory ci-pass-check-floorplan
	-$(MAKE) --no-print-directory ci-pass-check-floorplan-bad
	-$(MAKE) --no-print-directory ci-pass-floorplan-stops-bad
	-$(MAKE) --no-print-directory ci-pass-signoff-early

# ------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants on the RTL
# ------------------------------------------------------------------

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out build/signoff/function

# ------------------------------------------------------------------
# Constraints and taps on the placed database
# ------------------------------------------------------------------

signoff-early: $(BUILD_DIR)/4_gplace.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/4_gplace.odb -j $(SIGNOFF_THREADS) --out build/signoff/early

# ------------------------------------------------------------------
# Layout picture for run records
# ------------------------------------------------------------------

LAYOUT_ODB ?= $(BUILD_DIR)/4_place.odb
LAYOUT_PNG ?= $(BUILD_DIR)/layout.png
LAYOUT_WIDTH ?= 400
LAYOUT_VIEW ?= cells

# LAYOUT_VIEW is cells, trunk (clock trunk and gates highlighted) or
# density (placement density heat map); scripts/layout_png.tcl says more.
.PHONY: layout-png
layout-png:
	QT_QPA_PLATFORM=offscreen LAYOUT_ODB=$(LAYOUT_ODB) LAYOUT_PNG=$(LAYOUT_PNG) LAYOUT_WIDTH=$(LAYOUT_WIDTH) LAYOUT_VIEW=$(LAYOUT_VIEW) openroad -exit -no_splash scripts/layout_png.tcl
	pngquant --force --quality=40-70 --output $(LAYOUT_PNG) $(LAYOUT_PNG)
