--- a/tests/cases/views/other_def.sed
+++ b/tests/cases/views/other_def.sed
@@ -1 +1 @@
-s/"\(build\/flow\/results\/asap7\/kumquat_bsel\/base\/7_eco\.def\)": "[0-9a-f]*"/"\1": "0000000000000000000000000000000000000000000000000000000000000000"/
+s/"\(build\/flow\/results\/asap7\/kumquat_bsel\/base\/8_scan_out\.def\)": "[0-9a-f]*"/"\1": "0000000000000000000000000000000000000000000000000000000000000000"/
