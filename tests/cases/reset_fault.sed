# the drain's output valid register loses its reset
/^    if (!rst_n) begin$/{
n
/^      o_valid <= 1'b0;$/d
}
