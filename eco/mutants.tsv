# Hand-made mutants of release 1.2's new logic, each applied to a copy of the patched RTL by scripts/eco_mutants.py.
# Sign-off's mutant step draws its mutants at random from the whole RTL, and its draw for release 1.2 (record 22)
# landed on none of the lines that the patch adds. Columns: name, file under rtl/, text as patched, mutated text,
# what the mutant does. Each text must occur exactly once in its file.
reset_zero	cru_pkg.sv	STALL_RELEASE_RESET = 8'd255	STALL_RELEASE_RESET = 8'd0	stall release resets to 0 instead of 255
csr_number	cru_pkg.sv	CSR_STALL_RELEASE = 5'd4	CSR_STALL_RELEASE = 5'd5	stall release written by register 5
write_ignored	cru_ckpt_ring.sv	stall_release_q <= csr_value[7:0];	stall_release_q <= stall_release_q;	a write to register 4 has no effect
write_bit7	cru_ckpt_ring.sv	stall_release_q <= csr_value[7:0];	stall_release_q <= {1'b0, csr_value[6:0]};	bit 7 of the written value lost
hold_ignored	cru_ckpt_ring.sv	if (stall_hold_q && stall_release_q < stall_limit_q) begin	if (stall_release_q < stall_limit_q) begin	release level used without a held stall
compare_inverted	cru_ckpt_ring.sv	if (stall_hold_q && stall_release_q < stall_limit_q) begin	if (stall_hold_q && stall_release_q > stall_limit_q) begin	release level used only when above the limit
level_plus_one	cru_ckpt_ring.sv	limit = UNPROTECTED_W'(stall_release_q);	limit = UNPROTECTED_W'(stall_release_q) + 1'b1;	held stall drops one above the release
hold_never	cru_ckpt_ring.sv	stall_hold_q <= throttle_stall;	stall_hold_q <= 1'b0;	stall state never set
hold_always	cru_ckpt_ring.sv	stall_hold_q <= throttle_stall;	stall_hold_q <= 1'b1;	stall state always set outside reset
hold_from_cap	cru_ckpt_ring.sv	stall_hold_q <= throttle_stall;	stall_hold_q <= throttle_stall | cap_stall;	allocation cap stall also sets the stall state
recover_limit	cru_ckpt_ring.sv	assign recover_over_limit = recover_total[recover_lane] > limit;	assign recover_over_limit = recover_total[recover_lane] > UNPROTECTED_W'(stall_limit_q);	a recovery compares against the limit alone
