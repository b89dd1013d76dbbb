# RUNS TABLE
# One row of runs/runs.csv from a routed level's flow folders, printed, or
# added to the table with APPEND=1, for example
#   make runs-row LEVEL=lrc_top NAME=top_route_46 RUN_STAGE="routed with fill cells and GDS (what changed)"
RUNS_ROW_DIR = $(CHECKS_DIR)/runs_row
runs_variant = $(if $(filter lrc_slice,$(1)),$(SLICE_VARIANT),$(TOP_VARIANT))
runs_logs = $(FLOW_BUILD)/$(1)/logs/$(PLATFORM_NAME)/$(1)/$(2)

.PHONY: runs-row runs-row-bad

runs-row:
	@test -n "$(NAME)" && test -n "$(LEVEL)" && test -n "$(RUN_STAGE)" || \
	  { echo "runs-row needs NAME, LEVEL (lrc_slice or lrc_top) and RUN_STAGE"; exit 1; }
	python3 scripts/runs_row.py --run '$(NAME)' --level $(LEVEL) --stage '$(RUN_STAGE)' \
	  --logs $(call runs_logs,$(LEVEL),$(call runs_variant,$(LEVEL))) \
	  --reports $(call reports,$(LEVEL),$(call runs_variant,$(LEVEL))) \
	  --results $(call results,$(LEVEL),$(call runs_variant,$(LEVEL))) $(if $(APPEND),--append)

# A copy of the slice's logs with the design area taken out of the fill
# stage must fail on the area alone and write no row
runs-row-bad:
	rm -rf $(RUNS_ROW_DIR) && mkdir -p $(RUNS_ROW_DIR)/logs
	cp $(call runs_logs,lrc_slice,$(SLICE_VARIANT))/*.log $(RUNS_ROW_DIR)/logs/
	sed -i '/^Design area /d' $(RUNS_ROW_DIR)/logs/5_3_fillcell.log
	! cmp -s $(call runs_logs,lrc_slice,$(SLICE_VARIANT))/5_3_fillcell.log $(RUNS_ROW_DIR)/logs/5_3_fillcell.log
	if python3 scripts/runs_row.py --run planted --level lrc_slice --stage 'no area' --logs $(RUNS_ROW_DIR)/logs \
	  --reports $(call reports,lrc_slice,$(SLICE_VARIANT)) --results $(call results,lrc_slice,$(SLICE_VARIANT)) \
	  > $(RUNS_ROW_DIR)/row.csv 2> $(RUNS_ROW_DIR)/row.log; then \
	  echo "runs_row wrote a row without a design area"; exit 1; \
	fi
	cat $(RUNS_ROW_DIR)/row.log
	grep -q "^runs_row: planted: area: no 'Design area' line in .*5_3_fillcell.log" $(RUNS_ROW_DIR)/row.log
	test "$$(grep -c -v -e '^runs_row: planted: area: ' -e '^runs_row: planted: no row written$$' $(RUNS_ROW_DIR)/row.log)" = 0
	test ! -s $(RUNS_ROW_DIR)/row.csv
