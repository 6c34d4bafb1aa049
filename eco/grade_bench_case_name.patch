--- a/tb/breezeway_acs_tb.sv
+++ b/tb/breezeway_acs_tb.sv
@@ -91,6 +91,7 @@
 
   // case data
   string       test_name;
+  string       case_name;
   string       case_path;
   logic [31:0] settings [SETTINGS + 1];
   logic [31:0] event_words [1 + 4 * MAX_EVENTS + 1];
@@ -280,6 +281,23 @@
     return ADDRESS_CHANNELS + 12'(16 * channel) + offset;
   endfunction
 
+  // The run's checks follow the case's own name, the last component of the +test= path, so that a copy of a run in
+  // a folder of its own under tests/cases (grade_1250/regmap) has the checks of the run it copies. Trailing slashes
+  // are not part of the name.
+  function automatic string last_component(input string path);
+    int last;
+    last = path.len() - 1;
+    while (last >= 0 && path.getc(last) == "/") begin
+      last--;
+    end
+    for (int i = last; i >= 0; i--) begin
+      if (path.getc(i) == "/") begin
+        return path.substr(i + 1, last);
+      end
+    end
+    return path.substr(0, last);
+  endfunction
+
   // case loading
 
   task automatic load_case();
@@ -290,7 +308,8 @@
       fail("no +test=NAME given");
     end
     case_path = {"tests/cases/", test_name, "/"};
-    regmap_run = (test_name == "regmap");
+    case_name = last_component(test_name);
+    regmap_run = (case_name == "regmap");
 
     for (int i = 0; i <= SETTINGS; i++) begin
       settings[i] = WORD_SENTINEL;
@@ -1117,7 +1136,7 @@
     logic [31:0] blocks;
     logic [31:0] errors;
 
-    if (test_name != "skew_range") begin
+    if (case_name != "skew_range") begin
       return;
     end
     for (int i = 0; i <= 4 * CHANNELS; i++) begin
