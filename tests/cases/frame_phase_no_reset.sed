# drops the reset of the output frame's 4-of-7 phase
/if (!rst_n) begin/,/end else begin/{
/phase <= 3'd0;/d
}
