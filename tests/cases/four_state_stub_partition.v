// empty partition for the four-state check's self-test
module motion_est;
endmodule
