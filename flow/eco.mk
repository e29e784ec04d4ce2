# ECO revision
# The frozen RTL stays untouched. The ECO's RTL is a copy under build/ with
# the patch applied, and the level eider_xbar_eco synthesizes it.
ECO_PATCH = eco/allocator_priority.patch
ECO_RTL = build/eco/rtl

$(ECO_RTL).hash: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCH),)

$(ECO_RTL)/.patched: $(ECO_RTL).hash
	rm -rf $(ECO_RTL)
	mkdir -p $(ECO_RTL)
	cp rtl/*.sv $(ECO_RTL)/
	patch -s -d build/eco -p1 < $(ECO_PATCH)
	touch $@

eco-rtl: $(ECO_RTL)/.patched

.PHONY: eco-rtl

# The bad pool has every spare family but the inverters, so this target
# succeeds only when the mapping stops and names them.
eco-spares-case: FORCE
	@mkdir -p build/cases
	@python3 scripts/eco_spares.py tests/cases/eco_spares_bad.txt 00 00 build/cases/eco_spares \
	  > build/cases/eco_spares.log 2>&1; \
	status=$$?; grep '^FAIL' build/cases/eco_spares.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL no mapping of the change fits the spares; missing families: .*\bINV\b' \
	    build/cases/eco_spares.log; then \
	  echo "eco_spares did not reject the bad pool"; exit 1; \
	fi
