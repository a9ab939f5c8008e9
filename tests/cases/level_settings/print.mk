# Settings probe: read ahead of the Makefile through MAKEFILES
PROBE_SETTINGS := $(shell sed -n 's/^export \([A-Z][A-Z0-9_]*\) *[?:]*=.*/\1/p' flow/common.mk flow/pea_part.mk flow/pea_top.mk | sort -u)

.PHONY: print-flow-settings
print-flow-settings:
	@for name in $(PROBE_SETTINGS); do printenv $$name >/dev/null && printf '%s=%s\n' $$name "$$(printenv $$name)" || echo "$$name unset"; done

# the partition's target from a recipe of the top's make, as its views are
# built; the nested make reads the same makefile as this one (the probe is
# read first, so the makefile under test is the second one read)
PROBE_MAIN = $(word 2,$(MAKEFILE_LIST))
.PHONY: print-nested-settings
print-nested-settings:
	@$(MAKE) -s --no-print-directory -f $(PROBE_MAIN) pea_part-print-flow-settings
