# TIMING MODELS AGAINST FLAT TIMING
# A harness top is timed twice in each mode and corner, once with the netlist view and
# sign-off's SPEF, once with the mode's model, and every port of the block must give no
# better and at most 50 ps worse slack with the model. VIEWS_CHECK_FROM takes another
# folder of views as it stands, without making them.
VIEWS_MODES ?= func shift
VIEWS_CHECK_FROM ?= $(VIEWS_DIR)
VIEWS_TIMING_REPORT ?= $(VIEWS_WORK)/views_timing.txt

VIEWS_MODEL_NAMES = $(VIEWS_CORNERS:%=ric_top_%.lib) \
  $(if $(filter shift,$(VIEWS_MODES)),$(VIEWS_CORNERS:%=ric_top_shift_%.lib))
VIEWS_TIMING_INPUTS = $(addprefix $(VIEWS_DIR)/,ric_top.v $(VIEWS_MODEL_NAMES))
VIEWS_TIMING_ARGUMENTS = --views $(abspath $(VIEWS_CHECK_FROM)) --signoff $(abspath $(VIEWS_SIGNOFF)) \
  --modes $(VIEWS_MODES) --corners $(VIEWS_CORNERS)

.PHONY: views-timing-check integration-timing

views-timing-check: $(if $(filter $(VIEWS_DIR),$(abspath $(VIEWS_CHECK_FROM))),$(VIEWS_TIMING_INPUTS))
	@mkdir -p $(VIEWS_WORK) $(dir $(VIEWS_TIMING_REPORT))
	set -o pipefail; CHECK_WORK=$(VIEWS_WORK) $(CHECK_PYTHON) scripts/views_ports.py $(VIEWS_TIMING_ARGUMENTS) \
	  --report $(abspath $(VIEWS_TIMING_REPORT)) 2>&1 | tee $(VIEWS_WORK)/views_timing.log

# TOP WITH THE BLOCK
# The same comparison on a top that instantiates the block, with the top's own SDC in
# each mode. Without INTEGRATION_MODULE and INTEGRATION_INSTANCE the check takes the
# module that nothing else instantiates and its instance of ric_top.
INTEGRATION_TOP ?=
INTEGRATION_MODULE ?=
INTEGRATION_INSTANCE ?=
INTEGRATION_SDC_func ?=
INTEGRATION_SDC_shift ?=
INTEGRATION_REPORT ?= $(VIEWS_WORK)/integration_timing.txt

integration-timing: $(if $(filter $(VIEWS_DIR),$(abspath $(VIEWS_CHECK_FROM))),$(VIEWS_TIMING_INPUTS))
	@mkdir -p $(VIEWS_WORK) $(dir $(INTEGRATION_REPORT))
	set -o pipefail; CHECK_WORK=$(VIEWS_WORK) $(CHECK_PYTHON) scripts/views_ports.py $(VIEWS_TIMING_ARGUMENTS) \
	  --top-netlist $(INTEGRATION_TOP) $(if $(INTEGRATION_MODULE),--top $(INTEGRATION_MODULE)) \
	  $(if $(INTEGRATION_INSTANCE),--instance $(INTEGRATION_INSTANCE)) \
	  $(foreach mode,$(VIEWS_MODES),--sdc-$(mode) $(INTEGRATION_SDC_$(mode))) \
	  --report $(abspath $(INTEGRATION_REPORT)) 2>&1 | tee $(VIEWS_WORK)/integration_timing.log
