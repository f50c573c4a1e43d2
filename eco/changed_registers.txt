# Registers whose next state the quarter-scale store changes
u_search/write_data[*]        bank write data of the forward pass and pass 18
u_search/transform_flag       transform saturation flag of the current target
u_search/report_transform     transform flag as reported
u_sharp/level_2[*]            rounded power of an inverse output
