# Bad input of flat timing's SS terms: each term of the partition SDC set outside any layout's offsets
s/^set schedule_input_ss .*/set schedule_input_ss 5/
s/^set schedule_output_ss .*/set schedule_output_ss 60/
s/^set schedule_offer_ss .*/set schedule_offer_ss 60/
