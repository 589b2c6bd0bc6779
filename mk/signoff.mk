# the whole build of both levels to gds, the sign-off of each, and the project's own checks; hours, outside ci
.PHONY: signoff signoff-tile signoff-top own-checks own-cases

signoff: signoff-tile signoff-top own-checks own-cases

signoff-tile: $(tile)/finish.odb $(tile)/gre_tile.gds
	signoff run signoff/gre_tile.toml --record

signoff-top: $(top)/finish.odb $(top)/gre_top.gds tile-views
	signoff run signoff/gre_top.toml --record

# a failing check does not stop the others; the target fails at the end
own_checks = flat-timing clock-skew check-hold-share check-vt-share check-utilization check-fourstate scan-sim-tile scan-sim-top top-checks

# the stitched parasitics are built here once, because the checks and the flat cases each reach them through
# a make of their own, and two stitches side by side write the same files
own-checks: $(tile)/finish.odb $(top)/finish.odb $(flat_spef)
	failed=""; for check in $(own_checks); do $(MAKE) --no-print-directory SCAN_STAGE=finish $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi

own-cases: check-own-cases flat-cases scan-sim-cases
