Synthesis 02: lane count for the planned size
=============================================

The block is planned at about 80,000 cells, and the number of lookup lanes per port (N, 3 to 10) is the parameter that
moves its size most. The RTL of synthesis 01 after its fix was synthesized at N = 6, 7 and 8 from copies of the package
outside the repository, with the same script and constraints.

=====  ========  ===========  ==========  ===========  ======  =========
N      cells     logic cells  flip-flops  clock gates  SLVT    area um2
=====  ========  ===========  ==========  ===========  ======  =========
6      77,072    76,963       19,145      1,995        11.7%   20,418.6
7      80,368    80,111       19,327      2,011        12.3%   20,692.6
8      82,145    81,866       19,509      2,009        14.9%   20,890.9
=====  ========  ===========  ==========  ===========  ======  =========

Cells include the 22 macros, and logic cells leave out buffers and ties. A lane adds 1,800 to 3,300 cells, which is
within the few percent by which synthesis moves with any small change of the RTL. Most of the block does not depend on
N. Of the 19,509 flip-flops at N = 8, the sixteen banks hold 4,352, and each port's overflow queue, lane issue and slot
table hold 2,073, 1,899 and 1,290.

N = 7 comes nearest 80,000 cells (0.5% over), and N = 8 is 2.7% over. Scan, the clock tree and repair add cells after
synthesis at any N. SLVT stays well under the 35% limit at every N.

A first sweep, before the fix of synthesis 01, gave 80,292 cells at N = 6 and 82,322 at N = 7, so the choice between 7
and 8 depends on how the RTL settles. Only N = 6 to 8 were run.
