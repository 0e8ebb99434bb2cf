// ------------------------------------------------------------------------
// pcl_match_and.v  AND of nine match table reads
// ------------------------------------------------------------------------

module pcl_match_and (
    input  wire [2303:0] reads,
    output wire [255:0]  match
);

    assign match = reads[255:0]
                 & reads[511:256]
                 & reads[767:512]
                 & reads[1023:768]
                 & reads[1279:1024]
                 & reads[1535:1280]
                 & reads[1791:1536]
                 & reads[2047:1792]
                 & reads[2303:2048];

endmodule
