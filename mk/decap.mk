.PHONY: decap-cap

# supply capacitance of the decap cells, for insert_decap -cells
decap-cap:
	scripts/decap_cap.sh $(BUILD)/decap
