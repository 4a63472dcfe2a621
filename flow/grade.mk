# The 1.25 GHz speed grade (make ... GRADE=1250)
# Its sources are the RTL, bench and constraints with the late ECO's and the
# metal-only change's patches applied, in that order, as the metal-only
# change applies them, so that the grade carries the function that the
# 1.0625 GHz grade ships after both changes. The copy is made afresh each
# time, so that a patch never meets its own earlier result.

GRADE_1250_SRC = build/grade_1250/src

$(GRADE_1250_SRC)/patched: $(ECO_PATCHES) $(METAL_PATCHES) $(shell find $(ECO_COPIED) -type f)
	rm -rf $(GRADE_1250_SRC)
	mkdir -p $(GRADE_1250_SRC)
	cp -r $(ECO_COPIED) $(GRADE_1250_SRC)/
	for patch in $(ECO_PATCHES) $(METAL_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(GRADE_1250_SRC) < $$patch || exit 1; \
	done
	touch $@

.PHONY: grade-1250-src
grade-1250-src: $(GRADE_1250_SRC)/patched
