# ============================================================================
# eco.mk -- sources of the ECO revision, patched from the base
# ============================================================================

ECO_SOURCE  = build/eco/source
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/tb.patch eco/tests.patch
ECO_CASES   = suspend

# The copy is made afresh every time, so a second run gives the same tree.
# patch takes no fuzz, so a hunk applies only where its context is found
# exactly, and the first patch that does not apply stops the target.
eco-source:
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	tar -cf - --exclude=__pycache__ rtl macros model tb tests design.json designs | tar -xf - -C $(ECO_SOURCE)
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SOURCE) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file \
	    || { echo "eco-source: $$patch_file does not apply to the base"; exit 1; }; \
	done
	cd $(ECO_SOURCE) && python3 tests/gen_cases.py $(ECO_CASES)

.PHONY: eco-source
