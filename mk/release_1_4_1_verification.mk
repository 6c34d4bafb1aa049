# the current releases in CI: release 1.4.1's lock, design and bench at both levels and its partition's mutants,
# release 1.2.1's lock, design and bench at both levels, on their patched RTL copies with the benches of releases
# 1.3.1 and 1.2, then release 1.4's two enable mutants applied by hand and the elastic-buffer cases of both products
# before and after the repair
.PHONY: ci-eco5
ci-eco5: eco5-rtl 1250-eco5-rtl eco3-bench grade-bench
	signoff run signoff/breezeway_acs_eco5.toml --only lock,design,bench --out build/signoff/ci_eco5_top -j $(FLOW_THREADS)
	signoff run signoff/acs_channel_eco5.toml --only lock,design,bench,mutants --out build/signoff/ci_eco5_channel \
	  -j $(FLOW_THREADS)
	signoff run signoff/breezeway_acs_1250_eco5.toml --only lock,design,bench --out build/signoff/ci_1250_eco5_top \
	  -j $(FLOW_THREADS)
	signoff run signoff/acs_channel_1250_eco5.toml --only lock,design --out build/signoff/ci_1250_eco5_channel \
	  -j $(FLOW_THREADS)
	$(MAKE) eco4-enable-mutant
	$(MAKE) eco5-bench
