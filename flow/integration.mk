# INTEGRATION TOP
# A top that holds the block alone, built from the hand-off views, so that the views can
# be placed, reached and timed the way a chip will use them.
INTEGRATION_VIEWS ?= $(BUILD)/views
INTEGRATION_TOP ?= integration/ric_top_integration.v
INTEGRATION_SDC_func ?= integration/func.sdc
INTEGRATION_SDC_shift ?= integration/shift.sdc
INTEGRATION_OUT ?= $(BUILD)/integration

.PHONY: integration-floorplan antenna-strict

integration-floorplan: $(TECH_PLATFORM_STAMP)
	@test -s $(INTEGRATION_VIEWS)/ric_top.lef || { echo "integration-floorplan: no $(INTEGRATION_VIEWS)/ric_top.lef"; exit 1; }
	mkdir -p $(INTEGRATION_OUT)
	set -o pipefail; TECH_PLATFORM_DIR=$(TECH_PLATFORM_DIR) INTEGRATION_VIEWS=$(abspath $(INTEGRATION_VIEWS)) \
	  INTEGRATION_TOP=$(abspath $(INTEGRATION_TOP)) INTEGRATION_OUT=$(abspath $(INTEGRATION_OUT)) \
	  timeout 120 openroad -no_splash -exit -threads 4 integration/floorplan.tcl 2>&1 | tee $(INTEGRATION_OUT)/floorplan.log
	! grep -H '^\[ERROR' $(INTEGRATION_OUT)/floorplan.log

# STRICT ANTENNA DECK
# The kit's antenna deck takes a gate as protected once any diode joins its net, even
# through a higher metal than the one it judges. The copy below counts each layer's area
# only while no diode has joined yet, as the sign-off command's notes "tool traps between
# a stock flow and sign-off" (section "ihp-sg13g2") give it. It is built from the
# installed kit at every run and never kept in the repository.
ANTENNA_GDS ?= $(FLOW_ECO_RESULTS)/6_final.gds
ANTENNA_TOP ?= ric_top
ANTENNA_OUT ?= $(BUILD)/antenna_strict
ANTENNA_THREADS ?= 4
ANTENNA_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_DECK = $(ANTENNA_OUT)/antenna_strict.drc

antenna-strict:
	@test -s $(ANTENNA_GDS) || { echo "antenna-strict: no $(ANTENNA_GDS)"; exit 1; }
	mkdir -p $(ANTENNA_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(ANTENNA_DECK)
	@# Every edit must have taken, or the copy would still be the kit's own deck.
	grep -qF "put('has_diode', 0)" $(ANTENNA_DECK)
	grep -qF '{ "d" => diode, var =>' $(ANTENNA_DECK)
	grep -qF 'area(d) > 0.16 ? 0 : area(#{var})' $(ANTENNA_DECK)
	grep -qF "script_dir = '$(ANTENNA_DECKS)'" $(ANTENNA_DECK)
	rm -f $(ANTENNA_OUT)/antenna.lyrdb
	set -o pipefail; klayout -b -r $(ANTENNA_DECK) -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=$(ANTENNA_TOP) \
	  -rd report=$(abspath $(ANTENNA_OUT))/antenna.lyrdb -rd threads=$(ANTENNA_THREADS) 2>&1 | tee $(ANTENNA_OUT)/klayout.log
	set -o pipefail; $(CHECK_PYTHON) scripts/antenna_strict.py $(ANTENNA_OUT)/antenna.lyrdb --top $(ANTENNA_TOP) 2>&1 \
	  | tee $(ANTENNA_OUT)/antenna_strict.log
