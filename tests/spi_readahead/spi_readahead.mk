# Read-ahead of an SPI read against the interface specification, on the RTL of otc_spi

SPI_READAHEAD_BUILD ?= build/tests/spi_readahead
SPI_READAHEAD_SOURCES := tests/spi_readahead/otc_spi_readahead_tb.sv rtl/otc_spi.sv rtl/otc_sync.sv

.PHONY: spi-readahead spi-readahead-test

$(SPI_READAHEAD_BUILD)/sim: $(SPI_READAHEAD_SOURCES)
	mkdir -p $(SPI_READAHEAD_BUILD)
	iverilog -g2012 -o $@ $(SPI_READAHEAD_SOURCES)

# The case file holds the plusargs; a run passes only on its PASS line.
spi-readahead: $(SPI_READAHEAD_BUILD)/sim
	vvp -n $< $$(grep -v '^#' tests/cases/spi_readahead.txt | sed 's/\([A-Z]*=\)/+\1/g') | tee $(SPI_READAHEAD_BUILD)/run.log
	grep -q "^PASS" $(SPI_READAHEAD_BUILD)/run.log

# The test must fail on the earlier sentence of the specification (read ahead to address + n + 1).
spi-readahead-test: $(SPI_READAHEAD_BUILD)/sim
	vvp -n $< $$(grep -v '^#' tests/cases/spi_readahead_bad.txt | sed 's/\([A-Z]*=\)/+\1/g') > $(SPI_READAHEAD_BUILD)/bad.log
	! grep -q "^PASS" $(SPI_READAHEAD_BUILD)/bad.log
	grep -q "FAIL 6 addresses fetched, 13fe to 1402 expected" $(SPI_READAHEAD_BUILD)/bad.log
	@echo "PASS the read-ahead test fails on tests/cases/spi_readahead_bad.txt ($(SPI_READAHEAD_BUILD))"
