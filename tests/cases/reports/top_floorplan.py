# A top in miniature: two stacks of two tiles beside a spine of rows, a buffer column
# of rows along each outer edge, and no rows between the tiles of a stack

from small_block import SmallBlock

COLUMN = 1.08
TILE_WIDTH = 30.024
TILE_HEIGHT = 5.4
CHANNEL = 1.08
SPINE = 6.048
WIDTH = 2 * (COLUMN + TILE_WIDTH) + SPINE
HEIGHT = 2 * TILE_HEIGHT + CHANNEL
SPINE_LEFT = COLUMN + TILE_WIDTH


def top_block(spine_rows=True, stacks=2):
    block = SmallBlock("amphibole_trig", WIDTH, HEIGHT)
    block.rows(0.0, COLUMN)
    block.rows(WIDTH - COLUMN, WIDTH)
    if spine_rows:
        block.rows(SPINE_LEFT, SPINE_LEFT + SPINE)
    tile = block.own_master("port_tile", "BLOCK", TILE_WIDTH, TILE_HEIGHT)
    columns = [COLUMN, SPINE_LEFT + SPINE][:stacks]
    for stack, x in enumerate(columns):
        for level in range(2):
            block.macro(f"u_tile_{2 * stack + level}", tile, x, level * (TILE_HEIGHT + CHANNEL))
    return block
