# deliberate test bug: the APB request falls one pclk cycle after it rises and starts again
s/end else if (abandon || answer) begin/end else if (1'b1) begin/
