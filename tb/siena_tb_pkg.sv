// ADC stimulus shared by the testbench and the ADC model
package siena_tb_pkg;

  localparam int ADC_DEPTH = 32768;

  // words of the current frame, word 0 first
  logic [59:0] adc_words [ADC_DEPTH];

  // the testbench moves the index once a cycle, away from the clock edge
  int unsigned adc_index;
  bit adc_enable;

  function automatic logic [59:0] adc_next_word();
    if (!adc_enable || adc_index >= ADC_DEPTH)
      return '0;
    return adc_words[adc_index];
  endfunction

endpackage
