# Equivalence checks

EQUIV_TOOL ?= eqcheck
EQUIV_BUDGET ?= 300

# Partition against its RTL
EQUIV_PART := build/eps_part
EQUIV_PART_DIR := $(EQUIV_PART)/equiv
EQUIV_PART_INPUTS := $(EQUIV_PART_DIR)/inputs
EQUIV_PART_RTL := $(shell python3 -c 'import json; print(*json.load(open("designs/eps_part.json"))["files"])')
EQUIV_CELL_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIV_SRAM_LIBERTY = $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib

.PHONY: equiv-eps_part
equiv-eps_part: $(EQUIV_PART_DIR)/equivalent

# Get the placed netlist from the placement step, which writes it
$(EQUIV_PART)/placed.v: $(EQUIV_PART)/results/ihp-sg13g2/eps_part/base/3_place.odb

# Write the reference without the scan outputs, which the layout rewires
$(EQUIV_PART_INPUTS)/ref.v: $(EQUIV_PART_RTL) designs/eps_part.json | build/.made
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top eps_part --lib $(EQUIV_CELL_LIBERTY) --lib $(EQUIV_SRAM_LIBERTY) \
	  --remove-port scan_out --findings $(@D)/ref.findings --threads $(THREADS) -o $@ $(EQUIV_PART_RTL)

# Take the same ports off a copy of the netlist
$(EQUIV_PART_INPUTS)/net.v: $(EQUIV_PART)/placed.v $(TOOLS_DIR)equiv/remove_ports.tcl
	@mkdir -p $(@D)
	tclsh $(TOOLS_DIR)equiv/remove_ports.tcl $< $@ eps_part scan_out

# Fill in the job with real paths, because the checker refuses a path through a symbolic link
$(EQUIV_PART_DIR)/job.yaml: $(TOOLS_DIR)equiv/eps_part.yaml $(TOOLS_DIR)equiv.mk | build/.made
	@mkdir -p $(@D)
	sed -e "s|@CELL_LIBERTY@|$$(readlink -f $(EQUIV_CELL_LIBERTY))|;s|@SRAM_LIBERTY@|$$(readlink -f $(EQUIV_SRAM_LIBERTY))|" \
	  -e "s|@THREADS@|$(THREADS)|;s|@BUDGET@|$(EQUIV_BUDGET)|" $< > $@

# Run in the real folder, with the inputs one folder below. The stamp is
# written on a pass alone, so that a failed check runs again and its report
# stays for reading.
$(EQUIV_PART_DIR)/equivalent: $(EQUIV_PART_DIR)/job.yaml $(EQUIV_PART_INPUTS)/ref.v $(EQUIV_PART_INPUTS)/net.v
	@echo "equivalence: eps_part"
	rm -f $@ $(@D)/report.json $(@D)/equiv.log
	cd "$$(readlink -f $(@D))" && $(EQUIV_TOOL) --config job.yaml
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["exit_code"])' $(@D)/report.json
	echo "eps_part placed netlist equivalent to its RTL" > $@

# Patched top of release 1.1 against the changed RTL. Another netlist, such
# as a planted fault, needs a work folder of its own.
EQUIV_ECO := build/eco/riomar_eps
EQUIV_ECO_SOURCE := build/eco/source
EQUIV_ECO_NETLIST ?= $(EQUIV_ECO)/final.v
EQUIV_ECO_DIR ?= $(EQUIV_ECO)/equiv
EQUIV_ECO_INPUTS = $(EQUIV_ECO_DIR)/inputs
EQUIV_ECO_PART_LIBERTY = $(TOP_PART_VIEWS)/eps_part_slow.lib

# Scan inputs of each partition in the RTL, which the layout feeds from the top's chains
EQUIV_ECO_SCAN_INPUTS := u_part0 scan_in 'scan_in[1:0]' u_part1 scan_in 'scan_in[3:2]' \
  u_part2 scan_in 'scan_in[5:4]' u_part3 scan_in 'scan_in[7:6]'

.PHONY: equiv-eco
equiv-eco: $(EQUIV_ECO_DIR)/equivalent

# Write the reference from the top's changed sources, without the scan outputs
$(EQUIV_ECO_INPUTS)/ref.v: $(EQUIV_ECO_SOURCE)/design.json
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top riomar_eps --lib $(EQUIV_CELL_LIBERTY) --lib $(EQUIV_ECO_PART_LIBERTY) \
	  --remove-port scan_out --findings $(@D)/ref.findings --threads $(THREADS) -o $@ $(ECO_TOP_RTL)

# Take the scan outputs off a copy of the netlist, and give the partitions their scan inputs as in the RTL
$(EQUIV_ECO_INPUTS)/net.v: $(EQUIV_ECO_NETLIST) $(TOOLS_DIR)equiv/remove_ports.tcl $(TOOLS_DIR)equiv/connect_pins.tcl
	@mkdir -p $(@D)
	tclsh $(TOOLS_DIR)equiv/remove_ports.tcl $< $(@D)/net_ports.v riomar_eps scan_out
	tclsh $(TOOLS_DIR)equiv/connect_pins.tcl $(@D)/net_ports.v $@ $(EQUIV_ECO_SCAN_INPUTS)
	rm $(@D)/net_ports.v

# Fill in the job with real paths
$(EQUIV_ECO_DIR)/job.yaml: $(TOOLS_DIR)equiv/riomar_eps_eco.yaml $(TOOLS_DIR)equiv.mk
	@mkdir -p $(@D)
	sed -e "s|@CELL_LIBERTY@|$$(readlink -f $(EQUIV_CELL_LIBERTY))|;s|@PART_LIBERTY@|$$(readlink -f $(EQUIV_ECO_PART_LIBERTY))|" \
	  -e "s|@THREADS@|$(THREADS)|;s|@BUDGET@|$(EQUIV_BUDGET)|" $< > $@

# Run in the real folder, and stamp a pass alone
$(EQUIV_ECO_DIR)/equivalent: $(EQUIV_ECO_DIR)/job.yaml $(EQUIV_ECO_INPUTS)/ref.v $(EQUIV_ECO_INPUTS)/net.v
	@echo "equivalence: riomar_eps $(EQUIV_ECO_NETLIST) against release 1.1"
	rm -f $@ $(@D)/report.json $(@D)/equiv.log
	cd "$$(readlink -f $(@D))" && $(EQUIV_TOOL) --config job.yaml
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["exit_code"])' $(@D)/report.json
	echo "riomar_eps $(EQUIV_ECO_NETLIST) equivalent to the RTL of release 1.1" > $@

# Partition of the 2.4 GS/s grade, as synthesized from its RTL, against the
# RTL of release 1.1, before it is laid out
EQUIV_GRADE_DIR := build/2g4/equiv
EQUIV_GRADE_INPUTS := $(EQUIV_GRADE_DIR)/inputs
EQUIV_GRADE_SOURCE := build/2g4/source
EQUIV_RELEASE_SOURCE := build/eco/source
EQUIV_GRADE_BASE_RTL = $(subst $(EQUIV_GRADE_SOURCE)/rtl/,rtl/,\
  $(patsubst $(EQUIV_GRADE_SOURCE)/rtl/eps_pkg.sv,$(EQUIV_RELEASE_SOURCE)/rtl/eps_pkg.sv,$(GRADE_PART_RTL)))

.PHONY: equiv-grade
equiv-grade: $(EQUIV_GRADE_DIR)/equivalent

$(EQUIV_GRADE_INPUTS)/ref.v: $(EQUIV_RELEASE_SOURCE)/design.json $(EQUIV_GRADE_SOURCE)/designs/eps_part.json
	@mkdir -p $(@D)
	$(SYNTH_TOOL) ref --top eps_part --lib $(EQUIV_CELL_LIBERTY) --lib $(EQUIV_SRAM_LIBERTY) \
	  --remove-port scan_out --findings $(@D)/ref.findings --threads $(THREADS) -o $@ $(EQUIV_GRADE_BASE_RTL)

$(EQUIV_GRADE_INPUTS)/net.v: build/2g4/eps_part/synth.v $(TOOLS_DIR)equiv/remove_ports.tcl
	@mkdir -p $(@D)
	tclsh $(TOOLS_DIR)equiv/remove_ports.tcl $< $@ eps_part scan_out

$(EQUIV_GRADE_DIR)/job.yaml: $(TOOLS_DIR)equiv/eps_part.yaml $(TOOLS_DIR)equiv.mk | build/.made
	@mkdir -p $(@D)
	sed -e "s|@CELL_LIBERTY@|$$(readlink -f $(EQUIV_CELL_LIBERTY))|;s|@SRAM_LIBERTY@|$$(readlink -f $(EQUIV_SRAM_LIBERTY))|" \
	  -e "s|@THREADS@|$(THREADS)|;s|@BUDGET@|$(EQUIV_BUDGET)|" $< > $@

$(EQUIV_GRADE_DIR)/equivalent: $(EQUIV_GRADE_DIR)/job.yaml $(EQUIV_GRADE_INPUTS)/ref.v $(EQUIV_GRADE_INPUTS)/net.v
	@echo "equivalence: eps_part of the 2.4 GS/s grade against release 1.1"
	rm -f $@ $(@D)/report.json $(@D)/equiv.log
	cd "$$(readlink -f $(@D))" && $(EQUIV_TOOL) --config job.yaml
	python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["exit_code"])' $(@D)/report.json
	echo "eps_part netlist of the 2.4 GS/s grade equivalent to the RTL of release 1.1" > $@
