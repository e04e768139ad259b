// ============================================================================
// notch_pin.v  two buffers between three edge ports
// ============================================================================

module notch_pin (
    input  wire source,
    output wire east,
    output wire north
);

    sg13g2_buf_1 u_east (
        .A(source),
        .X(east)
    );

    sg13g2_buf_1 u_north (
        .A(source),
        .X(north)
    );

endmodule
