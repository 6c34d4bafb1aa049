# release 1.4's lock, design and bench at both levels, the partition's mutants, and the two enable mutants applied by
# hand, on the patched RTL copy and release 1.3.1's bench copy
.PHONY: ci-eco4
ci-eco4: eco4-rtl eco3-bench
	signoff run signoff/breezeway_acs_eco4.toml --only lock,design,bench --out build/signoff/ci_eco4_top -j $(FLOW_THREADS)
	signoff run signoff/acs_channel_eco4.toml --only lock,design,bench,mutants --out build/signoff/ci_eco4_channel \
	  -j $(FLOW_THREADS)
	$(MAKE) eco4-enable-mutant
