# the derivative's single-port form of ram_2p proved equal to the base part's two-port form
SP_PROOF_BUILD ?= build/sp_proof

.PHONY: sp-wrapper-proof
sp-wrapper-proof:
	rm -rf $(SP_PROOF_BUILD)
	SP_PROOF_WORK=$(SP_PROOF_BUILD) SP_PROOF_RTL=rtl tests/sp_proof/run.sh
