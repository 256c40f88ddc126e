# Hand-off LEF without the pin pc_req_last
/^    PIN pc_req_last$/,/^    END pc_req_last$/d
