# ------------------------------------------------------------------
# clock.mk   pclk insertion delay and skew checks
# ------------------------------------------------------------------

CLOCK_DIR       := build/clock
CLOCK_THREADS   ?= 2
CLOCK_OPENROAD  ?= openroad -exit -no_splash -threads $(CLOCK_THREADS)

# ODB, SPEF and CORNER may be given on the command line. SPEF=none
# estimates the wires from placement.
CLOCK_ODB        = $(or $(ODB),$(BUILD_DIR)/9_final.odb)
CLOCK_SPEF       = $(or $(SPEF),$(BUILD_DIR)/9_final.spef)
CLOCK_CORNERS    = $(or $(CORNER),slow typical fast)

.PHONY: clock-insertion clock-insertion-bad

# ------------------------------------------------------------------
# Insertion and skew at every pclk sink
# ------------------------------------------------------------------

# Each corner runs in a session of its own, because with several
# corners loaded the timer mixes their clock arrivals.
clock-insertion:
	@mkdir -p $(CLOCK_DIR)
	@status=0; \
	for corner in $(CLOCK_CORNERS); do \
	  rm -f $(CLOCK_DIR)/clock_insertion_$$corner.txt; \
	  echo "clock-insertion: $$corner corner, log $(CLOCK_DIR)/clock_insertion_$$corner.log"; \
	  if ! ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) CORNER=$$corner CLOCK_DIR=$(CLOCK_DIR) NUM_THREADS=$(CLOCK_THREADS) \
	      $(CLOCK_OPENROAD) scripts/clock_insertion.tcl > $(CLOCK_DIR)/clock_insertion_$$corner.log 2>&1; then \
	    status=1; \
	  fi; \
	  if [ -f $(CLOCK_DIR)/clock_insertion_$$corner.txt ]; then \
	    cat $(CLOCK_DIR)/clock_insertion_$$corner.txt; \
	  else \
	    tail -20 $(CLOCK_DIR)/clock_insertion_$$corner.log; echo "clock-insertion: $$corner corner did not run"; \
	  fi; \
	done; \
	exit $$status

# ------------------------------------------------------------------
# Planted fault
# ------------------------------------------------------------------

# Four delay cells go ahead of every sink of one leaf net, in the
# session that measures. The check must then fail on skew, with one of
# those sinks as the latest.
define CLOCK_DELAY_CHAIN
set sink     [lindex [all_registers -clock pclk -clock_pins] 0]
set leaf_net [get_nets -of_objects $sink]
set loads    [get_pins -of_objects $leaf_net -filter "direction == input"]
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -load_pins $loads -buffer_name planted_delay
}
set handle [open [file dirname [info script]]/planted_sinks.txt w]
foreach load $loads {
  puts $handle [get_full_name $load]
}
close $handle
puts "Planted four delay cells ahead of [llength $loads] sinks of [get_full_name $leaf_net]"
endef

CLOCK_BAD_DIR   := $(CLOCK_DIR)/bad

# The directory comes first, because make writes the file while it
# expands the recipe.
clock-insertion-bad: | $(CLOCK_BAD_DIR)
	$(file >$(CLOCK_BAD_DIR)/delay_chain.tcl,$(value CLOCK_DELAY_CHAIN))
	@rm -f $(CLOCK_BAD_DIR)/clock_insertion_slow.txt $(CLOCK_BAD_DIR)/planted_sinks.txt
	@if ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) CORNER=slow CLOCK_DIR=$(CLOCK_BAD_DIR) NUM_THREADS=$(CLOCK_THREADS) \
	    CLOCK_EDIT=$(CLOCK_BAD_DIR)/delay_chain.tcl \
	    $(CLOCK_OPENROAD) scripts/clock_insertion.tcl > $(CLOCK_BAD_DIR)/clock_insertion_slow.log 2>&1; then \
	  echo "clock-insertion-bad: the check passed a tree with a delay chain on a leaf net"; exit 1; fi
	@grep -h "^Planted" $(CLOCK_BAD_DIR)/clock_insertion_slow.log || \
	 { tail -20 $(CLOCK_BAD_DIR)/clock_insertion_slow.log; echo "clock-insertion-bad: no fault was planted"; exit 1; }
	@latest=$$(sed -n 's/^FAIL skew .* to \([^ ]*\) at .*/\1/p' $(CLOCK_BAD_DIR)/clock_insertion_slow.txt); \
	if [ -z "$$latest" ] || ! grep -qxF "$$latest" $(CLOCK_BAD_DIR)/planted_sinks.txt; then \
	  tail -20 $(CLOCK_BAD_DIR)/clock_insertion_slow.log; \
	  echo "clock-insertion-bad: the skew was not reported at a delayed sink"; exit 1; fi
	@grep "^FAIL" $(CLOCK_BAD_DIR)/clock_insertion_slow.txt
	@echo "clock-insertion-bad: the planted delay chain was detected"

$(CLOCK_BAD_DIR):
	@mkdir -p $@

# ------------------------------------------------------------------
# Routed clock wires by layer
# ------------------------------------------------------------------

# The trunk plan's layers as built: wire length of each clock net group
# on each layer, read from the final DEF.
CLOCK_DEF ?= $(BUILD_DIR)/9_final.def

.PHONY: clock-layers
clock-layers:
	@mkdir -p $(CLOCK_DIR)
	$(PYTHON) scripts/clock_layers.py $(CLOCK_DEF) > $(CLOCK_DIR)/clock_layers.txt
	@cat $(CLOCK_DIR)/clock_layers.txt

# ------------------------------------------------------------------
# Trunk nets: rule, span and capacitance
# ------------------------------------------------------------------

# Each trunk net's rule, span and extracted capacitance, with the nets
# that lost their rule in the global route set against those that kept
# it at a like span. ODB and SPEF may be given as above.
.PHONY: trunk-nets
trunk-nets:
	@mkdir -p $(CLOCK_DIR)
	TRUNK_ODB=$(CLOCK_ODB) TRUNK_CSV=$(CLOCK_DIR)/trunk_nets_db.csv $(CLOCK_OPENROAD) scripts/trunk_nets.tcl
	$(PYTHON) scripts/trunk_nets.py $(CLOCK_DIR)/trunk_nets_db.csv $(CLOCK_SPEF) $(CLOCK_DIR)/trunk_nets.csv \
	  | tee $(CLOCK_DIR)/trunk_nets.txt
