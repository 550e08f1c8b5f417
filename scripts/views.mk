# ===========================================================================
# views.mk : hand-off views of bogra_bme
# ===========================================================================

.PHONY: views

# Hand-off views, copied from the final stage under their block name. Each
# timing view is written in a session of its own, because with both corners
# loaded the fast view takes the slow clock-to-output.
VIEWS = build/views

views: final
	mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds  $(VIEWS)/bogra_bme.gds
	cp $(RESULTS)/6_final.v    $(VIEWS)/bogra_bme.v
	cp $(RESULTS)/6_final.spef $(VIEWS)/bogra_bme.spef
	cp constraints/bogra_bme_func.sdc constraints/bogra_bme_shift.sdc $(VIEWS)/
	for corner in slow fast; do \
	  $(ORFS) DONT_USE_CELLS='$(FLOW_DONT_USE)' CORNERS=$$corner do-generate_abstract && \
	  cp $(RESULTS)/bogra_bme_$$corner.lib $(VIEWS)/bogra_bme_$$corner.lib || exit 1; \
	done
	cp $(RESULTS)/bogra_bme.lef $(VIEWS)/bogra_bme.lef
