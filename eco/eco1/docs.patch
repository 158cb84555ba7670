--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -82,11 +82,18 @@
 
 The range entry is the row given by the member's next hop. The label that
 is checked is the one the next hop receives on top of the stack, which is
-the tunnel label when the member's push flag (``flags[0]``) is set and the
-swap label otherwise. The check passes when the range entry is valid, the
-label is at least the base label, and ``label - base < 2^size``. Labels are
-20 bits wide and the size exponent is 0 to 31, so a size of 20 or more
-passes every label at or above the base.
+the tunnel label when the member pushes and the swap label otherwise. A
+member pushes when its push flag (``flags[0]``) is set and its tunnel label
+is not 3. Label 3 is the implicit null label, which is never carried in a
+label stack, so a member with the push flag and tunnel label 3 pushes
+nothing and is looked up exactly as a member without the push flag. The
+check passes when the range entry is valid, the label is at least the base
+label, and ``label - base < 2^size``. Labels are 20 bits wide and the size
+exponent is 0 to 31, so a size of 20 or more passes every label at or above
+the base.
+
+An AHB read of such a member returns the push flag and the tunnel label as
+written.
 
 Exceptions
 ----------
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -33,7 +33,7 @@
 ``resK_tag``         out  16     clk     tag of the request
 ``resK_swap_label``  out  20     clk     swap label
 ``resK_push_label``  out  20     clk     label to push
-``resK_push``        out  1      clk     push flag
+``resK_push``        out  1      clk     push the tunnel label
 ``resK_next_hop``    out  8      clk     next hop
 ``resK_exception``   out  3      clk     exception code
 ``resK_corrected``   out  1      clk     a single-bit error was corrected
@@ -78,7 +78,7 @@
 ``res_tag``                   out      16     tag of the request
 ``res_swap_label``            out      20     swap label
 ``res_push_label``            out      20     member tunnel label
-``res_push``                  out      1      member ``flags[0]``
+``res_push``                  out      1      member pushes (``flags[0]`` set and tunnel label not 3)
 ``res_next_hop``              out      8      next hop
 ``res_exception``             out      3      exception code
 ``res_corrected``             out      1      corrected flag
@@ -123,22 +123,25 @@
 ports have no backpressure. The lookup function and the exception codes are
 given in Kowloon-LFIB Specification, section Lookup function.
 
-==================  ===================  ==================
-Port                Exception 0          Nonzero exception
-==================  ===================  ==================
-``res_tag``         tag of the request   tag of the request
-``res_swap_label``  member swap label    0
-``res_push_label``  member tunnel label  0
-``res_push``        member ``flags[0]``  0
-``res_next_hop``    member next hop      0
-``res_exception``   0                    the code
-``res_corrected``   corrected flag       corrected flag
-==================  ===================  ==================
-
-Note that ``res_push_label`` carries the tunnel label whether or not the
-push flag is set. A lookup accepted during the lane's table clear returns
-exception 1 with ``res_corrected`` at 0. While ``res_valid`` is 0, the other
-result ports hold no meaning.
+==================  ===================================  ==================
+Port                Exception 0                          Nonzero exception
+==================  ===================================  ==================
+``res_tag``         tag of the request                   tag of the request
+``res_swap_label``  member swap label                    0
+``res_push_label``  member tunnel label                  0
+``res_push``        ``flags[0]``, 0 with tunnel label 3  0
+``res_next_hop``    member next hop                      0
+``res_exception``   0                                    the code
+``res_corrected``   corrected flag                       corrected flag
+==================  ===================================  ==================
+
+Note that ``res_push_label`` carries the tunnel label whether or not a label
+is pushed. A member with the push flag set and tunnel label 3, the implicit
+null label, returns ``res_push`` 0 and ``res_push_label`` 3, and its swap
+label is the one checked against the next hop's range (Kowloon-LFIB
+Specification, section Range check). A lookup accepted during the lane's
+table clear returns exception 1 with ``res_corrected`` at 0. While
+``res_valid`` is 0, the other result ports hold no meaning.
 
 Ready
 -----
