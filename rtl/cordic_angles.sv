// Arctangent of 2^-i in angle units of 2*pi/65536, shared by every CORDIC.
package cordic_angles;

  function automatic logic [15:0] arctan(input int index);
    case (index)
      0:       arctan = 16'd8192;
      1:       arctan = 16'd4836;
      2:       arctan = 16'd2555;
      3:       arctan = 16'd1297;
      4:       arctan = 16'd651;
      5:       arctan = 16'd326;
      6:       arctan = 16'd163;
      7:       arctan = 16'd81;
      8:       arctan = 16'd41;
      9:       arctan = 16'd20;
      10:      arctan = 16'd10;
      11:      arctan = 16'd5;
      12:      arctan = 16'd3;
      default: arctan = 16'd1;
    endcase
  endfunction

endpackage
