# Release build and hand-off views
#   make signoff    every level from a clean build to GDS, sign-off and the project's own checks
#   make handoff    GDS, LEF, Liberty, netlist, SPEF and SDC of each level in build/handoff

HANDOFF := build/handoff

.PHONY: signoff handoff

signoff:
	@THREADS=$(THREADS) MAKE="$(MAKE)" sh scripts/signoff.sh

handoff: gds-mask_slice views-mask_slice gds-fragment_writer views-fragment_writer gds-rop_backend extract-rop_backend
	@for level in mask_slice fragment_writer rop_backend; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp build/$$level/final/$$level.gds build/$$level/final/$$level.v build/$$level/final/$$level.spef \
	    constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/$$level/ || exit 1; \
	done
	@for level in mask_slice fragment_writer; do \
	  cp build/$$level/views/$$level.lef build/$$level/views/$${level}_SS.lib build/$$level/views/$${level}_TT.lib \
	    build/$$level/views/$${level}_FF.lib $(HANDOFF)/$$level/ || exit 1; \
	done
	@echo "hand-off views in $(HANDOFF)"
