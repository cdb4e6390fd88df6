# Foothill-ATS equivalence proofs of mutants

PROOF_OUT ?= build/proofs
PROOF_TIMEOUT ?= 3600

.PHONY: proofs proof-mutant10 proof-mutant92

proofs: proof-mutant10 proof-mutant92

# Copy the proof, patch the RTL copies into mutants, then prove the miter
# and see its unconstrained twin fail. Anything but PASS on the proof, or
# anything but FAIL on the twin, fails the target.
define prove
	@rm -rf $(PROOF_OUT)/$(1) && mkdir -p $(PROOF_OUT)/$(1)
	cp tests/proofs/$(1)/*.sv tests/proofs/$(1)/*.sby $(PROOF_OUT)/$(1)/
	for patch in tests/proofs/$(1)/*.patch; do \
		name=$$(basename $$patch .patch); \
		cp rtl/$$name.sv $(PROOF_OUT)/$(1)/$${name}_mutant.sv && \
		patch --quiet $(PROOF_OUT)/$(1)/$${name}_mutant.sv < $$patch || exit 1; \
	done
	sed -i 's|@RTL@|$(CURDIR)/rtl|' $(PROOF_OUT)/$(1)/*.sby
	cd $(PROOF_OUT)/$(1) && timeout $(PROOF_TIMEOUT) sby -f $(1).sby > $(1).log 2>&1; \
		status=$$(cut -d' ' -f1 $(1)/status 2>/dev/null); \
		echo "proofs: $(1) $${status:-no status}"; [ "$$status" = PASS ]
	cd $(PROOF_OUT)/$(1) && timeout $(PROOF_TIMEOUT) sby -f $(2).sby > $(2).log 2>&1; \
		status=$$(cut -d' ' -f1 $(2)/status 2>/dev/null); \
		echo "proofs: $(2) $${status:-no status}, must fail"; [ "$$status" = FAIL ]
endef

proof-mutant10:
	$(call prove,mutant10,mutant10_raw)

proof-mutant92:
	$(call prove,mutant92,mutant92_free)
