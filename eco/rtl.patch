diff -ruN a/rtl/u3a_link.sv b/rtl/u3a_link.sv
--- a/rtl/u3a_link.sv
+++ b/rtl/u3a_link.sv
@@ -80,6 +80,7 @@
   logic        header_reject;
   logic        header_dropped;
   logic        header_payload;
+  logic        header_oversize;
 
   assign is_header = in_valid && in_kind == KIND_HEADER;
   assign is_data = in_valid && in_kind == KIND_DATA;
@@ -99,6 +100,7 @@
                       && !(crc16_good && crc5_good && seq_good);
   assign header_dropped = is_header && !header_accept;
   assign header_payload = in_data[4:0] == TYPE_DP && in_data[47:32] != 16'd0;
+  assign header_oversize = in_data[4:0] == TYPE_DP && in_data[47:32] > 16'd1024;
 
   // RECEIVED LINK COMMANDS
 
@@ -164,9 +166,13 @@
       end
 
       // A dropped header with a bad CRC-16 may still have a DPP behind it, so its
-      // data beats are discarded without counting them as stray.
+      // data beats are discarded without counting them as stray. So are those of
+      // a DP header longer than 1,024 bytes, which is acknowledged, since its
+      // CRC-16 is good, but not forwarded.
       if (header_accept) begin
-        data_mode <= header_payload ? DATA_FORWARD : DATA_NONE;
+        data_mode <= !header_payload ? DATA_NONE
+                   : header_oversize ? DATA_DISCARD
+                   : DATA_FORWARD;
       end else if (header_dropped) begin
         data_mode <= (header_payload || !crc16_good) ? DATA_DISCARD : DATA_NONE;
       end else if (is_data && in_eop) begin
@@ -186,10 +192,10 @@
       payload_crc <= 1'b0;
       header_error <= 1'b0;
     end else begin
-      header_valid <= header_accept;
+      header_valid <= header_accept && !header_oversize;
       payload_valid <= forward_beat;
       payload_crc <= forward_beat && in_eop;
-      header_error <= header_reject;
+      header_error <= header_reject || (header_accept && header_oversize);
     end
     if (is_header || is_data) begin
       received_beat <= in_data;
@@ -274,7 +280,14 @@
   logic       send_retry;
   logic       send_credit_1;
   logic       send_credit_2;
+  logic       oversize_credit;
+  logic [2:0] credits_1_gained;
 
+  // The type-1 credit of a dropped oversize header is owed at once. Only such a
+  // header raises header_error together with an LGOOD verdict. The late grant
+  // only selects between the sums, so that it passes no adder.
+  assign oversize_credit = header_error && verdict_good;
+  assign credits_1_gained = credits_1_owed + {2'd0, credit_return_1} + {2'd0, oversize_credit};
   assign cmd_free = !cmd_valid || cmd_grant;
   assign send_retry = cmd_free && retry_owed;
   assign send_credit_1 = cmd_free && !retry_owed && credits_1_owed != 3'd0;
@@ -289,7 +302,7 @@
       cmd_is_retry <= 1'b0;
       retry_sent <= 1'b0;
     end else begin
-      credits_1_owed <= credits_1_owed + {2'd0, credit_return_1} - {2'd0, send_credit_1};
+      credits_1_owed <= send_credit_1 ? credits_1_gained - 3'd1 : credits_1_gained;
       credits_2_owed <= credits_2_owed + {2'd0, credit_return_2} - {2'd0, send_credit_2};
       retry_owed <= (retry_owed && !send_retry) || retry_request;
       if (cmd_free) begin
diff -ruN a/rtl/u3a_rx_path.sv b/rtl/u3a_rx_path.sv
--- a/rtl/u3a_rx_path.sv
+++ b/rtl/u3a_rx_path.sv
@@ -174,7 +174,7 @@
   logic         head_valid;
   logic [95:0]  head_header;
   logic         head_is_dp;
-  logic [10:0]  head_length;          // payload bytes, zero unless DP
+  logic [10:0]  head_length;          // payload bytes, zero unless DP; the link drops longer ones
   logic [2:0]   head_tlps;
   logic [6:0]   head_total_beats;
   logic [7:0]   head_last_length;
diff -ruN a/rtl/u3a_tunnel_if.sv b/rtl/u3a_tunnel_if.sv
--- a/rtl/u3a_tunnel_if.sv
+++ b/rtl/u3a_tunnel_if.sv
@@ -116,6 +116,9 @@
   // HEADER CHECK
   // The HEC, PDF and HopID compares are registered before they are combined, because
   // the credit add behind them does not fit in the cycle after the port register.
+  // A header TLP whose DP header is longer than 1,024 bytes is handled as one with a
+  // reserved PDF: it is dropped and counted, and its credit is returned. The data
+  // TLPs behind it then find no open packet and are discarded.
   logic                   check_valid;
   logic [127:0]           check_data;
   logic                   check_sop;
@@ -139,7 +142,9 @@
       check_eop <= rx_eop;
       check_bytes <= rx_bytes;
       check_hec_good <= hec_parallel(rx_data[31:8]) == rx_data[7:0];
-      check_pdf_known <= rx_data[31:28] >= PDF_HEADER && rx_data[31:28] <= PDF_LAST_BAD;
+      check_pdf_known <= rx_data[31:28] >= PDF_HEADER && rx_data[31:28] <= PDF_LAST_BAD
+                         && !(rx_data[31:28] == PDF_HEADER && rx_data[36:32] == TYPE_DP
+                              && rx_data[79:64] > 16'd1024);
       check_cost <= data_tlp_credits(rx_data[15:8]);
       for (int e = 0; e < ENGINES; e++) begin
         check_match[e] <= hopid_in[e] == rx_data[26:16];
