# GATE-LEVEL STOP, RESTART AND RESET RESULTS
# The table is read from the sign-off runs' gatesim check on the final netlists.
GATE_SIGNOFF ?= build/signoff
GATE_TABLE = python3 scripts/gate_table.py \
  --report ec_pair=$(GATE_SIGNOFF)/ec_pair/report.json \
  --report greengage_ec=$(GATE_SIGNOFF)/greengage_ec/report.json

.PHONY: gate-table gate-table-bad
gate-table: ## LPI and reset runs on the synthesized and final netlists of both levels, from the sign-off reports
	$(GATE_TABLE) -o doc/stop_restart_reset_gates.rst

# A copy of the partition's report loses its lpi item, and the table must refuse it.
gate-table-bad: ## the gate-level table must refuse a report without one of its runs
	@mkdir -p build/gate_table_bad/ec_pair
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["checks"]["gatesim"]["items"] = [item for item in report["checks"]["gatesim"]["items"] if "lpi" not in item["name"]]; \
	  json.dump(report, open(sys.argv[2], "w"))' $(GATE_SIGNOFF)/ec_pair/report.json build/gate_table_bad/ec_pair/report.json
	@if python3 scripts/gate_table.py --report ec_pair=build/gate_table_bad/ec_pair/report.json \
	    -o build/gate_table_bad/table.rst; then echo "the table took a report without lpi"; exit 1; \
	  else echo "refused as expected"; fi

# SIGN-OFF FIGURES
SIGNOFF_FIGURES = python3 scripts/signoff_figures.py \
  --report ec_pair=$(GATE_SIGNOFF)/ec_pair/report.json \
  --report greengage_ec=$(GATE_SIGNOFF)/greengage_ec/report.json

.PHONY: signoff-figures signoff-figures-bad
signoff-figures: ## slack per mode and corner, IR drop per rail, clock and outline figures of both levels, from the sign-off reports
	$(SIGNOFF_FIGURES) -o runs/signoff_figures.rst

# A copy of the partition's report gets a slack item that reads no number, and the script must refuse it.
signoff-figures-bad: ## the figures script must refuse a slack item that it cannot read
	@mkdir -p build/signoff_figures_bad/ec_pair
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	  report["checks"]["slack"]["items"][0]["text"] = "no figure"; \
	  json.dump(report, open(sys.argv[2], "w"))' $(GATE_SIGNOFF)/ec_pair/report.json build/signoff_figures_bad/ec_pair/report.json
	@if python3 scripts/signoff_figures.py --report ec_pair=build/signoff_figures_bad/ec_pair/report.json \
	    -o build/signoff_figures_bad/figures.rst; then echo "the script took an unreadable slack item"; exit 1; \
	  else echo "refused as expected"; fi
