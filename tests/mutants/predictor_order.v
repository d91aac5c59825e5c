// Machine 0 never ends its mechanics before its predictors.
module predictor_order (
    input  wire mechanics_done,
    input  wire angle_valid,
    input  wire angle_machine,
    input  wire predictor_done,
    input  wire valid_fourth,
    input  wire last_fourth,
    input  wire machine_fourth,
    output wire holds
);

    wire mechanics_end = mechanics_done | (angle_valid & ~angle_machine);
    wire predictor_end = predictor_done | (valid_fourth & last_fourth & ~machine_fourth);

    assign holds = ~mechanics_end | predictor_end;

endmodule
