# HAND-OFF VIEWS
# Every view is written from one finished database, the ECO round's unless VIEWS_RESULTS
# names another results folder of the flow.
VIEWS_RESULTS ?= $(FLOW_ECO_RESULTS)
VIEWS_OUT ?= $(BUILD)/views
VIEWS_CORNERS ?= slow fast typ
VIEWS_CORES ?= 4

VIEWS_DIR = $(abspath $(VIEWS_OUT))
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_DATABASE = $(VIEWS_RESULTS)/6_final.odb
VIEWS_MODES ?= func shift
VIEWS_NAME_func = ric_top
VIEWS_NAME_shift = ric_top_shift
VIEWS_MODELS = $(foreach mode,$(VIEWS_MODES),$(VIEWS_CORNERS:%=$(VIEWS_DIR)/$(VIEWS_NAME_$(mode))_%.lib))
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/ric_top,.gds .lef .v .spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(VIEWS_NAME_$(mode)).sdc) $(VIEWS_MODELS)
VIEWS_ORFS = $(ORFS) WORK_HOME=$(VIEWS_WORK) NUM_CORES=$(VIEWS_CORES) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_WORK=$(VIEWS_WORK) VIEWS_DATABASE=$(VIEWS_DATABASE)

.PHONY: views-check views-timing-check

# SESSION SCRIPTS
# Written into the work folder from the definitions below.
$(VIEWS_WORK): | $(TECH_PLATFORM_STAMP)
	mkdir -p $@

$(VIEWS_WORK)/%.tcl: flow/views.mk | $(VIEWS_WORK)
	$(file >$@,$(value VIEWS_TCL_$*))

$(VIEWS_WORK)/gds.py: flow/views.mk | $(VIEWS_WORK)
	$(file >$@,$(value VIEWS_PY_gds))

# LAYOUT AND PARASITICS
# The GDS is the last file that the flow writes, so every view waits for it. The SPEF is
# the final stage's nominal extraction. Sign-off scales it for the slow and fast corners,
# and the timing models below take those scaled files.
$(VIEWS_DIR)/ric_top.gds: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_WORK)
	cp $< $@

$(VIEWS_DIR)/ric_top.spef: $(VIEWS_RESULTS)/6_final.gds | $(VIEWS_WORK)
	cp $(VIEWS_RESULTS)/6_final.spef $@

# NETLIST
$(VIEWS_DIR)/ric_top.v: $(VIEWS_RESULTS)/6_final.gds $(VIEWS_WORK)/netlist.tcl
	$(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_WORK)/netlist.tcl RUN_LOG_NAME_STEM=netlist

define VIEWS_TCL_netlist
read_db $::env(VIEWS_DATABASE)

# Fill and decap cells have no signal pin and stay out. Antenna diodes stay in, because
# they load their nets and the SPEF names them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/ric_top.v

# PORT LISTS
# The other views are compared with these ports.
set signals {}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    lappend signals [$bterm getName]
  }
}
foreach {name ports} [list ports $signals supplies $supplies] {
  set channel [open $::env(VIEWS_WORK)/$name.txt w]
  puts $channel [join [lsort $ports] \n]
  close $channel
}
endef

# CONSTRAINTS
# Each mode's hand-off SDC is that mode as sign-off reads it, written out flat on the
# final database: one file, with the port budgets tied to the registers that give the
# mean clock arrival.
define VIEWS_SDC_RULE
$(VIEWS_DIR)/$(VIEWS_NAME_$(1)).sdc: $(VIEWS_DIR)/ric_top.spef $(wildcard constraints/*.sdc) $(VIEWS_WORK)/sdc.tcl
	$(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_WORK)/sdc.tcl RUN_LOG_NAME_STEM=sdc_$(1) CORNERS=slow \
	  VIEWS_MODE=$(1) VIEWS_SDC=$$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call VIEWS_SDC_RULE,$(mode))))

define VIEWS_TCL_sdc
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_DIR)/ric_top.spef
set ::clock_tree_built 1
read_sdc constraints/$::env(VIEWS_MODE).sdc
write_sdc -no_timestamp $::env(VIEWS_SDC)
endef

# TIMING MODELS AND ABSTRACT
# One session for each mode and corner, because with several corners loaded the fast
# model gets the slow corner's clock-to-output. Each model is written from its mode's
# hand-off SDC without set_driving_cell, which write_timing_model would count into every
# arc from an input, and without the port delays and loads, which it puts aside anyway
# (their reference pins stopped the later measurement with ORD-2018). It takes sign-off's parasitics of its corner, which scale the
# extracted capacitance by 1.12 at the slow corner and 0.88 at the fast one. Sign-off
# writes | as the divider, so that / stays part of the flat names, and the flow reads /
# as in its own SPEF, so only that header line changes.
VIEWS_STAGED = $(VIEWS_WORK)/staged
VIEWS_SIGNOFF ?= $(ROOT)/$(SIGNOFF_OUT)/ric_top
VIEWS_PARASITICS ?= $(VIEWS_SIGNOFF)/parasitics
VIEWS_SIGNOFF_CORNER_slow = slow_1p08V_125C
VIEWS_SIGNOFF_CORNER_fast = fast_1p32V_m40C
VIEWS_SIGNOFF_CORNER_typ = typ_1p20V_25C
VIEWS_LEF_SESSION = func_$(firstword $(VIEWS_CORNERS))

# write_timing_model leaves the derates out. Every setup and hold arc is therefore
# measured again with the mode's derates, at each transition of this axis (ns), and
# replaced by that table (implementation note, section Hand-off views).
VIEWS_TRANSITIONS = 0.01 0.02 0.04 0.07 0.1 0.14 0.2 0.28 0.4 0.6

# A top drives each pin through a lumped load. The data pins' early and late loads are
# fitted to the strongest and the weakest driver that a top may use on the block's own
# port nets, so a top with any driver between them is timed on the safe side. A wider
# range costs pessimism on the long port nets (integration note, section Timing models).
# The clock pins are fitted to the driver whose transition the models hold.
VIEWS_DRIVER_EARLY = sg13g2_buf_8
VIEWS_DRIVER_LATE = sg13g2_buf_2
VIEWS_DRIVER_CLOCK = sg13g2_buf_4

define VIEWS_MODEL_RULE
$(VIEWS_DIR)/$(VIEWS_NAME_$(1))_$(2).lib: $(VIEWS_DIR)/$(VIEWS_NAME_$(1)).sdc \
  $(VIEWS_PARASITICS)/$(VIEWS_SIGNOFF_CORNER_$(2)).spef $(VIEWS_WORK)/transitions.tcl $(VIEWS_WORK)/model.tcl \
  scripts/model_constraints.tcl scripts/model_liberty.py
	rm -rf $(VIEWS_STAGED)/$(1)_$(2)
	mkdir -p $(VIEWS_STAGED)/$(1)_$(2)
	sed '1,20s/^\*DIVIDER .*/*DIVIDER \//' $(VIEWS_PARASITICS)/$(VIEWS_SIGNOFF_CORNER_$(2)).spef \
	  > $(VIEWS_STAGED)/$(1)_$(2)/6_final.spef
	$(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_WORK)/transitions.tcl RUN_LOG_NAME_STEM=transitions_$(1)_$(2) \
	  CORNERS=$(2) VIEWS_STAGE=$(VIEWS_STAGED)/$(1)_$(2) VIEWS_MODE_SDC=$(VIEWS_DIR)/$(VIEWS_NAME_$(1)).sdc
	grep -v -E '^(set_driving_cell|set_input_delay|set_output_delay|set_load) ' $(VIEWS_DIR)/$(VIEWS_NAME_$(1)).sdc \
	  > $(VIEWS_STAGED)/$(1)_$(2)/model.sdc
	grep -q '^set_timing_derate ' $(VIEWS_STAGED)/$(1)_$(2)/model.sdc
	$(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_WORK)/model.tcl RUN_LOG_NAME_STEM=model_$(1)_$(2) CORNERS=$(2) \
	  VIEWS_CORNER=$(2) VIEWS_STAGE=$(VIEWS_STAGED)/$(1)_$(2) VIEWS_LIBRARY=$(VIEWS_NAME_$(1))_$(2) \
	  VIEWS_LEF=$(if $(filter $(VIEWS_LEF_SESSION),$(1)_$(2)),$(VIEWS_STAGED)/$(1)_$(2)/ric_top.lef) \
	  MODEL_CONSTRAINTS=$(VIEWS_STAGED)/$(1)_$(2)/constraints.tsv \
	  MODEL_TRANSITION_SDC=$(VIEWS_STAGED)/$(1)_$(2)/transitions.sdc MODEL_TRANSITIONS="$(VIEWS_TRANSITIONS)" \
	  MODEL_DRIVERS="$(sort $(VIEWS_DRIVER_EARLY) $(VIEWS_DRIVER_LATE) $(VIEWS_DRIVER_CLOCK))"
	$(CHECK_PYTHON) scripts/model_liberty.py --model $(VIEWS_STAGED)/$(1)_$(2)/nominal.lib \
	  --constraints $(VIEWS_STAGED)/$(1)_$(2)/constraints.tsv \
	  --mode $(1) --corner $(2) \
	  --library $(TECH_PLATFORM_DIR)/lib/sg13g2_stdcell_$(VIEWS_SIGNOFF_CORNER_$(2)).lib \
	  --early-driver $(VIEWS_DRIVER_EARLY) --late-driver $(VIEWS_DRIVER_LATE) --clock-driver $(VIEWS_DRIVER_CLOCK) \
	  --output $$@.part
	mv $$@.part $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call VIEWS_MODEL_RULE,$(mode),$(corner)))))

# Without a driver the model would see an ideal edge at every input. The clock ports'
# nets are long, so their first buffers switched early, and the outputs and clock sinks
# came 30 to 70 ps early at the slow corner (run R09). The model therefore gets, as a
# plain transition, the slew that the mode's driver gives at each input of its corner.
define VIEWS_TCL_transitions
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set staged $::env(VIEWS_STAGE)
read_db $::env(VIEWS_DATABASE)
read_spef $staged/6_final.spef
read_sdc $::env(VIEWS_MODE_SDC)

set channel [open $staged/transitions.sdc w]
foreach port [all_inputs] {
  if {[get_property $port direction] ne "input"} {
    continue
  }
  foreach edge {rise fall} {
    set slew [format %.4f [get_property $port slew_max_$edge]]
    puts $channel "set_input_transition -$edge $slew \[get_ports {[get_full_name $port]}\]"
  }
}
close $channel
endef

# The source latency is set to zero, since write_timing_model counts it into the model.
define VIEWS_TCL_model
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set staged $::env(VIEWS_STAGE)
read_db $::env(VIEWS_DATABASE)
read_spef $staged/6_final.spef
read_sdc $staged/model.sdc
source $staged/transitions.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $::env(VIEWS_CORNER) -library_name $::env(VIEWS_LIBRARY) $staged/nominal.lib
source $::env(ROOT)/scripts/model_constraints.tcl

if {[info exists ::env(VIEWS_LEF)] && $::env(VIEWS_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
}
endef

$(VIEWS_DIR)/ric_top.lef: $(VIEWS_DIR)/ric_top_$(firstword $(VIEWS_CORNERS)).lib
	cp $(VIEWS_STAGED)/$(VIEWS_LEF_SESSION)/ric_top.lef $@

# READ BACK
# Each view must be non-empty and read back without a warning, and the LEF, the Liberty
# and the netlist must have exactly the database's ports.
views-check: $(VIEWS_FILES) $(addprefix $(VIEWS_WORK)/,ports.tcl lef.tcl liberty.tcl timing.tcl gds.py)
	for view in $(VIEWS_FILES); do test -s $$view || { echo "views: $$view is missing or empty"; exit 1; }; done
	klayout -b -rd gds=$(VIEWS_DIR)/ric_top.gds -r $(VIEWS_WORK)/gds.py 2>&1 | tee $(VIEWS_WORK)/gds.log; \
	  test $${PIPESTATUS[0]} -eq 0
	$(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_WORK)/lef.tcl RUN_LOG_NAME_STEM=check_lef
	for library in $(VIEWS_MODELS); do \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_WORK)/liberty.tcl RUN_LOG_NAME_STEM=check_$$(basename $$library .lib) \
	    OPENROAD_CMD="sta -exit" VIEWS_LIBRARY=$$library || exit 1; \
	done
	$(VIEWS_ORFS) run RUN_SCRIPT=$(VIEWS_WORK)/timing.tcl RUN_LOG_NAME_STEM=check_timing \
	  OPENROAD_CMD="sta -exit" CORNERS=slow
	! grep -H -i '^\[*warning\|^\[*error' $(VIEWS_WORK)/logs/ihp-sg13g2/ric_top/*/*.log
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_DIR) read back"

define VIEWS_TCL_ports
proc read_ports {name} {
  set channel [open $::env(VIEWS_WORK)/$name.txt]
  set ports [split [read -nonewline $channel] \n]
  close $channel
  return $ports
}

proc check_ports {view names} {
  set expected [read_ports ports]
  set names [lsort $names]
  if {$names ne $expected} {
    set missing [lmap name $expected { expr {$name in $names ? [continue] : $name} }]
    set extra [lmap name $names { expr {$name in $expected ? [continue] : $name} }]
    error "$view: [llength $names] ports, [llength $expected] expected, missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
  }
  puts "$view: [llength $names] ports as in the database"
}
endef

define VIEWS_TCL_lef
source $::env(VIEWS_WORK)/ports.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(VIEWS_DIR)/ric_top.lef
set master [[ord::get_db] findMaster ric_top]
if {$master eq "NULL"} {
  error "ric_top.lef holds no macro ric_top"
}
set pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
}
check_ports ric_top.lef $pins
puts "ric_top.lef: [ord::dbu_to_microns [$master getWidth]] x [ord::dbu_to_microns [$master getHeight]] um"
endef

define VIEWS_TCL_liberty
source $::env(VIEWS_WORK)/ports.tcl
read_liberty $::env(VIEWS_LIBRARY)
set cell [get_lib_cells */ric_top]

# write_timing_model gives the supply pins as plain inputs without arcs.
set supplies [read_ports supplies]
set pins {}
foreach port [get_lib_pins -of_objects $cell] {
  if {[$port is_bus] || [$port name] in $supplies} {
    continue
  }
  lappend pins [$port name]
}
check_ports [file tail $::env(VIEWS_LIBRARY)] $pins
endef

define VIEWS_TCL_timing
source $::env(VIEWS_WORK)/ports.tcl
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(VIEWS_DIR)/ric_top.v
link_design ric_top
check_ports ric_top.v [lmap port [get_ports *] {get_full_name $port}]
read_spef $::env(VIEWS_DIR)/ric_top.spef

# Every driver with a load must be annotated. Unused inputs and the tree's dummy loads
# drive no net or an empty one.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set report [sta::redirect_string_end]
if {![regexp {Found (\d+) partially} $report -> partial]} {
  error "ric_top.spef: no annotation report"
}
set unannotated {}
set unloaded 0
foreach line [lrange [split $report \n] 1 end] {
  set name [string trim $line]
  if {[string match "Found *" $name]} {
    break
  }
  if {[string first / $name] < 0} {
    set loads [llength [get_pins -quiet -of_objects [get_nets $name]]]
  } else {
    set net [[get_pins $name] net]
    set loads [expr {$net eq "NULL" ? 0 : [llength [get_pins -of_objects $net]] - 1}]
  }
  if {$loads > 0} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
if {$partial > 0 || [llength $unannotated] > 0} {
  error "ric_top.spef: $partial drivers partly and [llength $unannotated] wholly without parasitics, among them [lrange $unannotated 0 9]"
}
puts "ric_top.spef: every driver with a load annotated, $unloaded drive nothing"

read_sdc $::env(VIEWS_DIR)/ric_top.sdc
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
endef

define VIEWS_PY_gds
import pya

layout = pya.Layout()
layout.read(gds)
names = [cell.name for cell in layout.top_cells()]
if names != ["ric_top"]:
    raise RuntimeError(f"ric_top.gds: top cells {names}, expected ric_top alone")
print(f"ric_top.gds: top cell ric_top, {layout.top_cell().dbbox()} um")
endef
