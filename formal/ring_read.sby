[tasks]
proof
reach

[options]
proof: mode prove
reach: mode cover
reach: depth 60
multiclock on
timeout 1200

[engines]
proof: abc --keep-going pdr
reach: smtbmc z3

[script]
# Read the checks with the Verilog frontend, which takes the global clock.
# The SystemVerilog frontend skips every assertion in the sources, because
# it cannot read the concurrent assertions of the RTL.
read_verilog -sv -formal ring_read_checks.sv
read_slang --top ring_read_harness --ignore-assertions --empty-blackboxes rpl_pkg.sv rpl_clock_gate.sv rpl_sram_1p_1024x64.sv rpl_packer.sv rpl_ring.sv slgcp_model.sv bank_blackbox.sv ring_read_harness.sv
cutpoint -blackbox
prep -top ring_read_harness

[files]
${PROOF_RTL}/rpl_pkg.sv
${PROOF_RTL}/rpl_clock_gate.sv
${PROOF_RTL}/rpl_sram_1p_1024x64.sv
${PROOF_RTL}/rpl_packer.sv
${PROOF_RTL}/rpl_ring.sv
formal/slgcp_model.sv
formal/bank_blackbox.sv
formal/ring_read_harness.sv
formal/ring_read_checks.sv
