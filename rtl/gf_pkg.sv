// Arithmetic in GF(2^10) with x^10 + x^3 + 1, for the BCH units.
package gf_pkg;

  localparam int ORDER = 1023;

  function automatic logic [9:0] times_alpha(input logic [9:0] a);
    return {a[8:0], 1'b0} ^ (a[9] ? 10'h009 : 10'h000);
  endfunction

  // x^n mod x^10 + x^3 + 1 for n = 0..18, as rows over the product bits
  function automatic logic [9:0][18:0] reduction_rows();
    logic [9:0][18:0] rows;
    logic [9:0] power;
    rows = '0;
    power = 10'd1;
    for (int n = 0; n < 19; n++) begin
      for (int r = 0; r < 10; r++) begin
        rows[r][n] = power[r];
      end
      power = times_alpha(power);
    end
    return rows;
  endfunction

  localparam logic [9:0][18:0] REDUCTION = reduction_rows();

  // Product term a(i) b(j) lands on x^(i+j), so each result bit is one balanced XOR
  function automatic logic [9:0][99:0] product_rows();
    logic [9:0][99:0] rows;
    for (int r = 0; r < 10; r++) begin
      for (int i = 0; i < 10; i++) begin
        for (int j = 0; j < 10; j++) begin
          rows[r][10*i + j] = REDUCTION[r][i + j];
        end
      end
    end
    return rows;
  endfunction

  localparam logic [9:0][99:0] PRODUCT = product_rows();

  // VARIABLE MULTIPLIER
  function automatic logic [9:0] multiply(input logic [9:0] a, input logic [9:0] b);
    logic [99:0] terms;
    logic [9:0] result;
    for (int i = 0; i < 10; i++) begin
      for (int j = 0; j < 10; j++) begin
        terms[10*i + j] = a[i] & b[j];
      end
    end
    for (int r = 0; r < 10; r++) begin
      result[r] = ^(terms & PRODUCT[r]);
    end
    return result;
  endfunction

  // CONSTANTS
  function automatic logic [9:0] alpha_power(input int exponent);
    logic [9:0] power;
    power = 10'd1;
    for (int e = 0; e < ((exponent % ORDER) + ORDER) % ORDER; e++) begin
      power = times_alpha(power);
    end
    return power;
  endfunction

  // Rows of the map a -> a * alpha^exponent
  function automatic logic [9:0][9:0] times_rows(input int exponent);
    logic [9:0][9:0] rows;
    logic [9:0] column;
    for (int k = 0; k < 10; k++) begin
      column = alpha_power(exponent + k);
      for (int r = 0; r < 10; r++) begin
        rows[r][k] = column[r];
      end
    end
    return rows;
  endfunction

  // Rows of the map a -> a^power, linear when power is a power of two
  function automatic logic [9:0][9:0] power_rows(input int power);
    logic [9:0][9:0] rows;
    logic [9:0] column;
    for (int k = 0; k < 10; k++) begin
      column = alpha_power(power * k);
      for (int r = 0; r < 10; r++) begin
        rows[r][k] = column[r];
      end
    end
    return rows;
  endfunction

  // LINEAR MAPS
  function automatic logic [9:0] apply(input logic [9:0] a, input logic [9:0][9:0] rows);
    logic [9:0] result;
    for (int r = 0; r < 10; r++) begin
      result[r] = ^(a & rows[r]);
    end
    return result;
  endfunction

  function automatic logic [9:0] apply_word(input logic [31:0] word, input logic [9:0][31:0] rows);
    logic [9:0] result;
    for (int r = 0; r < 10; r++) begin
      result[r] = ^(word & rows[r]);
    end
    return result;
  endfunction

endpackage
