# own layout and four-state checks; the layouts default to the final ones
.PHONY: check-hold-share check-vt-share check-utilization check-fourstate check-own-cases assertion-cases share-cases

TILE_LAYOUT ?= $(tile)/finish.def
TOP_LAYOUT ?= $(top)/finish.def
CHECKS_OUT ?= build/checks

layout_shares = OPENROAD="$(OPENROAD)" $(PYTHON) scripts/check_layout_shares.py
fourstate = $(MAKE) --no-print-directory -C tests/fourstate run OUT=$(abspath $(CHECKS_OUT))/fourstate YOSYS="$(YOSYS)" PYTHON="$(PYTHON)"
assertion_cases = $(MAKE) --no-print-directory -C tests/unit/assertions OUT=$(abspath build/assertions) PYTHON="$(PYTHON)"

check-hold-share:
	$(layout_shares) hold --tile $(TILE_LAYOUT) --top $(TOP_LAYOUT)

check-vt-share:
	$(layout_shares) vt --tile $(TILE_LAYOUT) --top $(TOP_LAYOUT)

check-utilization:
	$(layout_shares) utilization --tile $(TILE_LAYOUT) --top $(TOP_LAYOUT)

check-fourstate:
	$(fourstate)

# bad cases of the RTL assertions
assertion-cases:
	$(assertion_cases)

# bad layouts for the shares, which ci runs too
share-cases:
	mkdir -p $(CHECKS_OUT)
	$(call expect_fail,$(layout_shares) hold --level gre_tile --tile tests/cases/shares_hold_heavy.def,$(CHECKS_OUT)/case_hold.log,hold buffers are 9.09%)
	$(call expect_fail,$(layout_shares) vt --level gre_tile --tile tests/cases/shares_slvt_heavy.def,$(CHECKS_OUT)/case_slvt.log,SLVT cells are 37.50%)
	$(call expect_fail,$(layout_shares) utilization --level gre_tile --tile tests/cases/shares_tile_dense.def,$(CHECKS_OUT)/case_dense.log,utilization 75.00% is more than 1 point above)
	$(call expect_fail,$(layout_shares) utilization --level gre_tile --tile tests/cases/shares_tile_sparse.def,$(CHECKS_OUT)/case_sparse.log,utilization 56.25% is more than 1 point below)
	$(call expect_fail,$(layout_shares) utilization --level gre_top --top tests/cases/shares_top_sparse_strip.def --lef tests/cases/gre_tile_small.lef,$(CHECKS_OUT)/case_sparse_strip.log,strip: utilization 50.00% is more than 1 point below)
	$(call expect_fail,$(layout_shares) utilization --level gre_top --top tests/cases/shares_top_wide_channel.def --lef tests/cases/gre_tile_small.lef,$(CHECKS_OUT)/case_channel.log,channel of 12.960 um next to)
	$(call expect_fail,$(layout_shares) hold --tile tests/cases/no_such_tile.def --level gre_tile,$(CHECKS_OUT)/case_missing.log,ERROR: no DEF)

check-own-cases: assertion-cases share-cases
	mkdir -p $(CHECKS_OUT)
	$(call expect_fail,$(fourstate) CASE=pslverr_unreset PATCH=tests/cases/fourstate/pslverr_unreset.patch,$(CHECKS_OUT)/case_fourstate.log,^apb_pslverr *[1-9])
