// Arithmetic in GF(2^10) with the field polynomial x^10 + x^3 + 1.
package rs_pkg;

  typedef logic [9:0] gf_t;
  typedef logic [99:0] gf_matrix_t;      // bits 10b+9:10b mask the input bits that sum to output bit b

  localparam int FIELD_ORDER = 1023;
  localparam gf_t FIELD_LOW = 10'h009;    // x^10 = x^3 + 1

  // CONSTANTS
  function automatic gf_t gf_times_alpha(gf_t x);
    return {x[8:0], 1'b0} ^ (x[9] ? FIELD_LOW : 10'h000);
  endfunction

  function automatic gf_t gf_alpha_power(int n);
    gf_t power;
    power = 10'h001;
    for (int i = 0; i < n % FIELD_ORDER; i++)
      power = gf_times_alpha(power);
    return power;
  endfunction

  // Fold rows for x^10 to x^18 of a full product
  function automatic logic [89:0] gf_fold_matrix();
    logic [89:0] fold;
    gf_t column;
    column = FIELD_LOW;
    for (int m = 0; m < 9; m++) begin
      for (int b = 0; b < 10; b++)
        fold[9*b+m] = column[b];
      column = gf_times_alpha(column);
    end
    return fold;
  endfunction

  localparam logic [89:0] FOLD = gf_fold_matrix();   // bits 9b+8:9b for output bit b

  // LINEAR MAPS
  function automatic gf_matrix_t gf_scale_matrix(gf_t factor);
    gf_matrix_t matrix;
    gf_t column;
    column = factor;
    for (int i = 0; i < 10; i++) begin
      for (int b = 0; b < 10; b++)
        matrix[10*b+i] = column[b];
      column = gf_times_alpha(column);
    end
    return matrix;
  endfunction

  // x to the power 2^k
  function automatic gf_matrix_t gf_frobenius_matrix(int k);
    gf_matrix_t matrix;
    gf_t column;
    for (int i = 0; i < 10; i++) begin
      column = gf_alpha_power(i << k);
      for (int b = 0; b < 10; b++)
        matrix[10*b+i] = column[b];
    end
    return matrix;
  endfunction

  function automatic gf_t gf_linear(gf_t x, gf_matrix_t matrix);
    gf_t y;
    for (int b = 0; b < 10; b++)
      y[b] = ^(x & matrix[10*b +: 10]);
    return y;
  endfunction

  localparam gf_matrix_t SQUARE = gf_frobenius_matrix(1);
  localparam gf_matrix_t FOURTH_POWER = gf_frobenius_matrix(2);
  localparam gf_matrix_t SIXTEENTH_POWER = gf_frobenius_matrix(4);

  // GENERAL MULTIPLIER
  // Each product bit is a balanced XOR tree, and the fold adds two levels.
  function automatic gf_t gf_mul(gf_t a, gf_t b);
    logic [18:0] product;
    logic [9:0] terms;
    gf_t y;
    for (int k = 0; k < 19; k++) begin
      terms = 10'h000;
      for (int i = 0; i < 10; i++)
        if (k - i >= 0 && k - i < 10)
          terms[i] = a[i] & b[k-i];
      product[k] = ^terms;
    end
    for (int bit_index = 0; bit_index < 10; bit_index++)
      y[bit_index] = product[bit_index] ^ (^(product[18:10] & FOLD[9*bit_index +: 9]));
    return y;
  endfunction

endpackage
