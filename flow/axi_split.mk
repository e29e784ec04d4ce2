# AXI4-Lite writes with AW and W apart, on the slave alone
axi-split: FORCE
	@scripts/axi_split.sh build/checks/axi_split

# The bad copy of the slave decodes the live s_axi_awaddr when the address
# was taken ahead of the data, so writes with AW first must fail and writes
# with both channels in one cycle must pass.
axi-split-case: FORCE
	@mkdir -p build/cases
	@scripts/axi_split.sh build/cases/axi_split tests/cases/axi_split_bad/axi_lite_slave.sv \
	  > build/cases/axi_split.log 2>&1; \
	status=$$?; grep -m 3 '^FAIL AW first: PORT_ENABLE' build/cases/axi_split.log; grep '^AXI_SPLIT' build/cases/axi_split.log; \
	if [ $$status -eq 0 ] || ! grep -q '^AXI_SPLIT FAIL' build/cases/axi_split.log \
	    || ! grep -q '^FAIL AW first: PORT_ENABLE (0x00c, AW 3 ahead of W), s_axi_bresp is 0x2, expected 0x0' build/cases/axi_split.log \
	    || ! grep -q '^ok   same cycle: [0-9]* checks, [0-9]* cycle checks, 0 failures' build/cases/axi_split.log; then \
	  echo "axi_split did not reject the bad case"; exit 1; \
	fi

.PHONY: axi-split axi-split-case
