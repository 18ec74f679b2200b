# Doldenhorn-UWT

LEVELS := uwt_port uwt_top

export FLOW_HOME ?= /opt/orfs/flow
export ASAP7_USE_VT ?= RVT LVT
YOSYS ?= yosys
OPENROAD ?= openroad

.DELETE_ON_ERROR:
.PRECIOUS: build/%/1_synth.md5
.PHONY: all synth model bench ci signoff FORCE $(addprefix synth-,$(LEVELS))

all: synth

# Content stamps
# A stamp holds the md5 sums of a stage's inputs and its settings, and is
# rewritten only when they change. Make then reruns a stage when content
# changes, and not because a new checkout gives every file a new date.
define stamp
	@mkdir -p $(dir $@)
	@{ md5sum $(filter-out FORCE,$^); echo "$(1)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
# Each level depends on the RTL files that its design file lists, in their
# order, and not on the rest of the design file (the bench's runs).
rtl_files = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(1))
DESIGN_uwt_port := designs/uwt_port.json
DESIGN_uwt_top := design.json
RTL_uwt_port := $(call rtl_files,$(DESIGN_uwt_port))
RTL_uwt_top := $(call rtl_files,$(DESIGN_uwt_top))
SYNTH_SCRIPTS := flow/synth.tcl flow/platform.tcl

synth: $(foreach level,$(LEVELS),build/$(level)/1_synth.v)

$(addprefix synth-,$(LEVELS)): synth-%: build/%/1_synth.v

.SECONDEXPANSION:
build/%/1_synth.md5: $$(RTL_$$*) $(SYNTH_SCRIPTS) FORCE
	$(call stamp,ASAP7_USE_VT=$(ASAP7_USE_VT) $(RTL_$*))

build/%/1_synth.v: build/%/1_synth.md5
	@mkdir -p build/$*/logs
	LEVEL=$* $(YOSYS) -q -l build/$*/logs/1_synth.log -c flow/synth.tcl

# Protocol models
model:
	if [ -f model/Makefile ]; then $(MAKE) -C model; else sh model/run.sh; fi

# Testbench
bench:
	signoff run signoff/uwt_top.toml --only design,bench

# Floorplan, power grid, placement and later stages
include flow/physical.mk
include flow/route.mk
include flow/final.mk

# Landing checks, the README's test command
ci:
	bash scripts/ci.sh

# Every level to GDS, its sign-off and the project's own checks; takes hours
signoff:
	bash scripts/signoff.sh
