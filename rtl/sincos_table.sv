// ============================================================================
// sincos_table.sv    12-bit cosine and sine of a 16-bit phase
// ============================================================================

module sincos_table (
  input  logic               clk,
  input  logic        [15:6] phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // Octant of sine and cosine, sampled at the middle of each of the 1024 steps
  // of a turn, so that dropping the six low phase bits has no mean error.
  function automatic logic [21:0] octant_entry(input logic [6:0] index);
    case (index)
      7'd0  : return {11'd6   , 11'd2047};
      7'd1  : return {11'd19  , 11'd2047};
      7'd2  : return {11'd31  , 11'd2047};
      7'd3  : return {11'd44  , 11'd2047};
      7'd4  : return {11'd57  , 11'd2046};
      7'd5  : return {11'd69  , 11'd2046};
      7'd6  : return {11'd82  , 11'd2045};
      7'd7  : return {11'd94  , 11'd2045};
      7'd8  : return {11'd107 , 11'd2044};
      7'd9  : return {11'd119 , 11'd2044};
      7'd10 : return {11'd132 , 11'd2043};
      7'd11 : return {11'd144 , 11'd2042};
      7'd12 : return {11'd157 , 11'd2041};
      7'd13 : return {11'd169 , 11'd2040};
      7'd14 : return {11'd182 , 11'd2039};
      7'd15 : return {11'd194 , 11'd2038};
      7'd16 : return {11'd207 , 11'd2037};
      7'd17 : return {11'd219 , 11'd2035};
      7'd18 : return {11'd232 , 11'd2034};
      7'd19 : return {11'd244 , 11'd2032};
      7'd20 : return {11'd257 , 11'd2031};
      7'd21 : return {11'd269 , 11'd2029};
      7'd22 : return {11'd282 , 11'd2028};
      7'd23 : return {11'd294 , 11'd2026};
      7'd24 : return {11'd307 , 11'd2024};
      7'd25 : return {11'd319 , 11'd2022};
      7'd26 : return {11'd331 , 11'd2020};
      7'd27 : return {11'd344 , 11'd2018};
      7'd28 : return {11'd356 , 11'd2016};
      7'd29 : return {11'd369 , 11'd2014};
      7'd30 : return {11'd381 , 11'd2011};
      7'd31 : return {11'd393 , 11'd2009};
      7'd32 : return {11'd406 , 11'd2006};
      7'd33 : return {11'd418 , 11'd2004};
      7'd34 : return {11'd430 , 11'd2001};
      7'd35 : return {11'd442 , 11'd1999};
      7'd36 : return {11'd455 , 11'd1996};
      7'd37 : return {11'd467 , 11'd1993};
      7'd38 : return {11'd479 , 11'd1990};
      7'd39 : return {11'd491 , 11'd1987};
      7'd40 : return {11'd503 , 11'd1984};
      7'd41 : return {11'd516 , 11'd1981};
      7'd42 : return {11'd528 , 11'd1978};
      7'd43 : return {11'd540 , 11'd1975};
      7'd44 : return {11'd552 , 11'd1971};
      7'd45 : return {11'd564 , 11'd1968};
      7'd46 : return {11'd576 , 11'd1964};
      7'd47 : return {11'd588 , 11'd1961};
      7'd48 : return {11'd600 , 11'd1957};
      7'd49 : return {11'd612 , 11'd1953};
      7'd50 : return {11'd624 , 11'd1950};
      7'd51 : return {11'd636 , 11'd1946};
      7'd52 : return {11'd648 , 11'd1942};
      7'd53 : return {11'd660 , 11'd1938};
      7'd54 : return {11'd672 , 11'd1934};
      7'd55 : return {11'd684 , 11'd1929};
      7'd56 : return {11'd696 , 11'd1925};
      7'd57 : return {11'd707 , 11'd1921};
      7'd58 : return {11'd719 , 11'd1917};
      7'd59 : return {11'd731 , 11'd1912};
      7'd60 : return {11'd743 , 11'd1908};
      7'd61 : return {11'd754 , 11'd1903};
      7'd62 : return {11'd766 , 11'd1898};
      7'd63 : return {11'd778 , 11'd1894};
      7'd64 : return {11'd789 , 11'd1889};
      7'd65 : return {11'd801 , 11'd1884};
      7'd66 : return {11'd812 , 11'd1879};
      7'd67 : return {11'd824 , 11'd1874};
      7'd68 : return {11'd835 , 11'd1869};
      7'd69 : return {11'd847 , 11'd1864};
      7'd70 : return {11'd858 , 11'd1858};
      7'd71 : return {11'd870 , 11'd1853};
      7'd72 : return {11'd881 , 11'd1848};
      7'd73 : return {11'd892 , 11'd1842};
      7'd74 : return {11'd903 , 11'd1837};
      7'd75 : return {11'd915 , 11'd1831};
      7'd76 : return {11'd926 , 11'd1826};
      7'd77 : return {11'd937 , 11'd1820};
      7'd78 : return {11'd948 , 11'd1814};
      7'd79 : return {11'd959 , 11'd1808};
      7'd80 : return {11'd970 , 11'd1802};
      7'd81 : return {11'd982 , 11'd1796};
      7'd82 : return {11'd993 , 11'd1790};
      7'd83 : return {11'd1003, 11'd1784};
      7'd84 : return {11'd1014, 11'd1778};
      7'd85 : return {11'd1025, 11'd1772};
      7'd86 : return {11'd1036, 11'd1765};
      7'd87 : return {11'd1047, 11'd1759};
      7'd88 : return {11'd1058, 11'd1753};
      7'd89 : return {11'd1068, 11'd1746};
      7'd90 : return {11'd1079, 11'd1739};
      7'd91 : return {11'd1090, 11'd1733};
      7'd92 : return {11'd1100, 11'd1726};
      7'd93 : return {11'd1111, 11'd1719};
      7'd94 : return {11'd1122, 11'd1712};
      7'd95 : return {11'd1132, 11'd1705};
      7'd96 : return {11'd1142, 11'd1699};
      7'd97 : return {11'd1153, 11'd1691};
      7'd98 : return {11'd1163, 11'd1684};
      7'd99 : return {11'd1174, 11'd1677};
      7'd100: return {11'd1184, 11'd1670};
      7'd101: return {11'd1194, 11'd1663};
      7'd102: return {11'd1204, 11'd1655};
      7'd103: return {11'd1214, 11'd1648};
      7'd104: return {11'd1224, 11'd1640};
      7'd105: return {11'd1234, 11'd1633};
      7'd106: return {11'd1244, 11'd1625};
      7'd107: return {11'd1254, 11'd1618};
      7'd108: return {11'd1264, 11'd1610};
      7'd109: return {11'd1274, 11'd1602};
      7'd110: return {11'd1284, 11'd1594};
      7'd111: return {11'd1294, 11'd1586};
      7'd112: return {11'd1303, 11'd1578};
      7'd113: return {11'd1313, 11'd1570};
      7'd114: return {11'd1323, 11'd1562};
      7'd115: return {11'd1332, 11'd1554};
      7'd116: return {11'd1342, 11'd1546};
      7'd117: return {11'd1351, 11'd1538};
      7'd118: return {11'd1361, 11'd1529};
      7'd119: return {11'd1370, 11'd1521};
      7'd120: return {11'd1379, 11'd1513};
      7'd121: return {11'd1389, 11'd1504};
      7'd122: return {11'd1398, 11'd1495};
      7'd123: return {11'd1407, 11'd1487};
      7'd124: return {11'd1416, 11'd1478};
      7'd125: return {11'd1425, 11'd1469};
      7'd126: return {11'd1434, 11'd1461};
      7'd127: return {11'd1443, 11'd1452};
      default: return 22'd0;
    endcase
  endfunction

  // Fold into one octant
  logic [1:0]  quadrant;
  logic        mirror;
  logic [10:0] sine_magnitude;
  logic [10:0] cosine_magnitude;

  always_ff @(posedge clk) begin
    logic [6:0] index;
    index = phase[13] ? ~phase[12:6] : phase[12:6];
    quadrant <= phase[15:14];
    mirror   <= phase[13];
    {sine_magnitude, cosine_magnitude} <= octant_entry(index);
  end

  // Unfold to the full turn
  always_ff @(posedge clk) begin
    logic signed [11:0] first_cosine;
    logic signed [11:0] first_sine;
    first_cosine = mirror ? {1'b0, sine_magnitude} : {1'b0, cosine_magnitude};
    first_sine   = mirror ? {1'b0, cosine_magnitude} : {1'b0, sine_magnitude};
    case (quadrant)
      2'd0: begin
        cosine <= first_cosine;
        sine   <= first_sine;
      end
      2'd1: begin
        cosine <= -first_sine;
        sine   <= first_cosine;
      end
      2'd2: begin
        cosine <= -first_cosine;
        sine   <= -first_sine;
      end
      default: begin
        cosine <= first_sine;
        sine   <= -first_cosine;
      end
    endcase
  end

endmodule
