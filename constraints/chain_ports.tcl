set chain_input_names {ray_in_valid ray_in_kind[*] ray_in_data[*] ray_out_ready res_in_valid res_in_index[*] res_in_data[*]}
set chain_output_names {ray_out_valid ray_out_kind[*] ray_out_data[*] ray_in_ready res_out_valid res_out_index[*] res_out_data[*]}
