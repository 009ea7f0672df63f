# Standard-cell Liberty revision 0.1.3: the flow platform's copy, which sign-off reads when no corner
# names a library. Nothing to add.
