# four-state run of gre_top after reset, on a plain Verilog translation of the RTL
ROOT := $(abspath ../..)
OUT ?= $(ROOT)/build/checks/fourstate
CASE ?= rtl
# a patch to the RTL, relative to the repository root, for the bad cases
PATCH ?=
YOSYS ?= yosys
PYTHON ?= python3
TIMEOUT ?= 1800

WORK := $(OUT)/$(CASE)
FILES := $(shell cd $(ROOT) && $(PYTHON) -c 'import glob, json; print(" ".join(name for pattern in json.load(open("design.json"))["files"] for name in sorted(glob.glob(pattern))))')
PATCH_FILE := $(if $(PATCH),$(ROOT)/$(PATCH))

.PHONY: run
run: $(WORK)/sim.log
	@sed -n '/^output/,/^FOURSTATE/p' $<
	@grep -q '^FOURSTATE PASS' $< && ! grep -q 'FOURSTATE FAIL' $<

$(WORK)/src.stamp: $(addprefix $(ROOT)/,$(FILES)) $(PATCH_FILE)
	@test -n "$(FILES)" || { echo "no RTL files in design.json"; exit 1; }
	rm -rf $(WORK)/src
	mkdir -p $(WORK)/src
	cd $(ROOT) && cp --parents $(FILES) $(WORK)/src
	$(if $(PATCH_FILE),patch -p1 --fuzz=0 --no-backup-if-mismatch -d $(WORK)/src -i $(PATCH_FILE))
	touch $@

$(WORK)/gre_top.v: $(WORK)/src.stamp translate.tcl models.v
	cd $(WORK)/src && MODELS=$(CURDIR)/models.v RTL_FILES="$(FILES)" NETLIST=$@ \
	  timeout $(TIMEOUT) $(YOSYS) -q -l $(WORK)/translate.log -c $(CURDIR)/translate.tcl > /dev/null 2>&1 || \
	  { rm -f $@; tail -20 $(WORK)/translate.log; exit 1; }

# the elaboration of the flat netlist takes about four minutes
$(WORK)/fourstate.vvp: $(WORK)/gre_top.v gre_top_fourstate_tb.sv models.v
	timeout $(TIMEOUT) iverilog -g2012 -o $@ -s gre_top_fourstate_tb gre_top_fourstate_tb.sv models.v $< \
	  > $(WORK)/compile.log 2>&1 || { rm -f $@; tail -20 $(WORK)/compile.log; exit 1; }

$(WORK)/sim.log: $(WORK)/fourstate.vvp
	timeout $(TIMEOUT) vvp -n $< > $@.part 2>&1 || { tail -20 $@.part; exit 1; }
	mv $@.part $@
