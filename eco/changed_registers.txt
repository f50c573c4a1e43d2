# Registers whose next state the quarter-scale store changes
u_search/write_data[*]        bank write data of the forward pass and pass 18
u_search/transform_flag       transform saturation flag of the current target
u_search/report_transform     transform flag as reported
u_sharp/level_2[*]            rounded power of an inverse output
u_drain/report_rate[8]        output exponent in report beat 1, now e_o + 2
u_drain/report_rate[9]
u_drain/report_rate[10]
