# Keep window_room_two high with one slot left, so that the second beat in flight finds none
s/(slot_need < SLOT_LIMIT - 6'd1)/(slot_need < SLOT_LIMIT)/
