# Coverage exclusions: RTL that no input can reach
[[coverage.exclude]]
module = "filler"
text = ["default: begin"]
reason = "The filler's state_t has seven codes in three bits and every assignment to state names one of them, so code 7 never occurs after reset."

[[coverage.exclude]]
module = "reassembly"
text = ["default: begin"]
reason = "Reassembly's state_t has nine codes in four bits and every assignment to state names one of them, so codes 9 to 15 never occur after reset."

[[coverage.exclude]]
module = "segmentation"
text = ["default: begin"]
reason = "Segmentation's step_t has thirteen codes in four bits and every assignment to step_q names one of them, so codes 13 to 15 never occur after reset."

[[coverage.exclude]]
module = "reassembly"
text = ["end else if (!ctx_we) begin"]
reason = "ctx_we is set only in the finish cycle, which also returns the sequencer to S_IDLE, and clears in the next cycle while in_cell_pop still keeps S_IDLE from taking a cell, so ctx_we is always 0 in S_CONTEXT and the implicit else never runs."
