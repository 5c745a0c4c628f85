# ============================================================================
# revb.mk -- sources of the grade's revision B, patched from the base
# ============================================================================

# Revision B changes the register port's reg_clk side alone (specification,
# section 15). Its RTL is the frozen RTL with revb/rtl.patch applied; the
# bench, cases and model are the base's, unchanged.
REVB_SOURCE  = build/revb/source
REVB_PATCHES = revb/rtl.patch

# The copy is made afresh every time, and patch takes no fuzz, so a hunk
# applies only where its context is found exactly.
revb-source:
	rm -rf $(REVB_SOURCE)
	mkdir -p $(REVB_SOURCE)
	tar -cf - rtl | tar -xf - -C $(REVB_SOURCE)
	for patch_file in $(REVB_PATCHES); do \
	  patch -d $(REVB_SOURCE) -p1 --forward --fuzz=0 --batch --no-backup-if-mismatch < $$patch_file \
	    || { echo "revb-source: $$patch_file does not apply to the base"; exit 1; }; \
	done

.PHONY: revb-source
