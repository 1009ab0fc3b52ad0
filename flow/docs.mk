# pin table of the integration notes, made from the final DEF
PIN_TABLE     := doc/pin_table.rst
PIN_TABLE_DEF := $(LAYOUT_DIR)/vtu_final.def
DOCS_DIR      := build/docs

.PHONY: pin-table pin-table-check pin-table-check-bad

pin-table: $(LAYOUT_DIR)/vtu_final.odb scripts/pin_table.py
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) $(PIN_TABLE)

pin-table-check: $(LAYOUT_DIR)/vtu_final.odb scripts/pin_table.py
	python3 scripts/pin_table.py $(PIN_TABLE_DEF) --check $(PIN_TABLE)

# the committed table with one pin moved must differ from the one made now
pin-table-check-bad: $(LAYOUT_DIR)/vtu_final.odb scripts/pin_table.py tests/cases/pin_table_bad/move_pin.sed
	@mkdir -p $(DOCS_DIR)
	sed -f tests/cases/pin_table_bad/move_pin.sed $(PIN_TABLE) > $(DOCS_DIR)/pin_table_bad.rst
	! cmp -s $(PIN_TABLE) $(DOCS_DIR)/pin_table_bad.rst
	if python3 scripts/pin_table.py $(PIN_TABLE_DEF) --check $(DOCS_DIR)/pin_table_bad.rst \
		> $(DOCS_DIR)/pin_table_bad.log 2>&1; then \
		echo "pin-table-check-bad: the spoiled table passed"; exit 1; fi
	grep -q '^FAIL pin_table: .* differs' $(DOCS_DIR)/pin_table_bad.log
	@echo "pin-table-check-bad: failed as expected"
