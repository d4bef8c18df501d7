# CLOCK TREE PICTURE
# The routed clock nets of the final database, with the clock cells and macros, drawn
# by klayout from the list that the OpenROAD session writes.
.PHONY: clock-image

$(BUILD)/reports/6_final.clock.stamp: $(BUILD)/6_final.stamp FORCE
	@mkdir -p $(BUILD)/reports
	@$(STAMP) $@ $< flow/clock_image.tcl scripts/clock_tree_image.py

$(BUILD)/reports/6_final.clock.png: $(BUILD)/reports/6_final.clock.stamp $(BUILD)/6_final.odb
	$(RUN) $(BUILD)/logs/6_final_clock.log $(OPENROAD) flow/clock_image.tcl
	$(RUN) $(BUILD)/logs/6_final_clock_image.log klayout -zz -r scripts/clock_tree_image.py

clock-image: $(BUILD)/reports/6_final.clock.png
