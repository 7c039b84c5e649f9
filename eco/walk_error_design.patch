--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
    "+test=entry",
    "+test=walk",
    "+test=sync",
-   "+test=abort"
+   "+test=abort",
+   "+test=walk_status"
   ]
  },
  "spec": "doc/interface.rst",
