(* blackbox *) module IB (input I, output O); endmodule
(* blackbox *) module OB (input I, output O); endmodule
